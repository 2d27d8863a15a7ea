Slice route 12
==============

Runs p28, s28 and t37 laid out the RTL that fixes the notification path and
the run builder: each event waits for its own runs only, eight events of a
slice wait at the top, an empty middle piece has no ring run, FPDUs of one
RDMA Write join into runs of up to 4,096 bytes, and the CRC verdict queue
holds every verdict that can be in flight.

Placement probe p28
-------------------

p28 placed that RTL before three later changes: the staging write buffer, the
four-entry run and event queues of ``rfe_place``, and the one-cycle delay of the
entry error flag. Placement read:

::

    u_place/fetch_pending[3]$_SDFF_PN0_/D   889.93  929.82  -39.89 (VIOLATED)
    u_place/dead[11]$_SDFFE_PN0P_/D         880.69  916.64  -35.94 (VIOLATED)

The first path runs from the pending run's address through the carry-free
continuation compare and the join decision into the extent queue's counters.
The second starts at the align stage's start queue (``sq_head``) and ends at
the entry error flags through the same-cycle check of a segment start against
the releasing entry. The flag is now cleared a cycle after the entry's last
segment leaves, and the held start decides whether it stays set, so the late
start reaches only a flop.

Slice run s28
-------------

s28 is the full flow on the RTL of commit 1f79d47, eight threads. At
placement the error flag path has 150.3 ps of slack, and the 40 violating
endpoints all lie in ``u_crc32c``, whose RTL did not change:

::

    u_crc32c/m_wb_remain[12]$_DFF_P_/D  876.5  911.0  -34.5 (VIOLATED)

The tree's repair inserted 13,731 hold buffers (+4.0% of area), as in earlier
runs. After global routing and its repairs:

::

    worst slack max 23.7
    tns max 0.0
    worst slack min 12.4

Global routing has no overflow, with 1,150,925 um of wire and M2 at 47% of its
resource. The step took 92 minutes and 4.9 GB.

.. list-table::
   :header-rows: 1

   * - slice, SS
     - p27
     - p28
     - s28
   * - cell area at placement
     - 22,673 um2, 45%
     - 23,062 um2, 45%
     - 23,566 um2, 46%
   * - setup WNS at placement
     - +1.8 ps
     - -39.9 ps
     - -34.5 ps (``u_crc32c`` only)
   * - setup and hold after global route
     - not run
     - not run
     - +23.7 ps and +12.4 ps

Top probe t37
-------------

t37 placed the top on s28's views written from the tree stage, to see the new
notification path before the slice was routed. After the tree and its repair
the worst setup endpoint is a clock gate enable of the notification entries,
with 2,473 violating endpoints:

::

    final | 19 | 1542 | 212 | 7 | 29 | +0.0% | -77.279 | ... | 2473 | u_notify.g_slice\[3\].g_entry\[1\].u_gate.u_icg_split

Hold stood at -43.8 ps (``u_table_update.wr_entry[100]``, a scan input).
Global routing needed extra iterations to remove overflow (11 of 30 begun).
The run was stopped there, because the slice's detailed route needs the
machine's memory. The eight waiting events per slice, each with its own gate,
are the new load on that path; the top is not laid out on this RTL.

Detailed routing ran on eight threads, with about 42 GB in use, and its
violation count fell over the optimization iterations as 59,163, 12,521,
10,280, 866 and 68, then 22, 22 and 0 in its repair passes, about 115 minutes
in all. Slack on the routed database was not read.

Not run or not read
-------------------

Timing of the routed s28, its final stage and GDS, the slice's views from the
routed database, the top's layout, sign-off at both levels and B0.
