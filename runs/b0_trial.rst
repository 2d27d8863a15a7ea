B0 trial on the placed A0 databases
===================================

The two B0 changes were run as ECO scripts (``eco/rfe_slice_b0.tcl`` and
``eco/rfe_top_b0.tcl``) on placed A0 databases, because no routed A0
database exists yet. The RTL was that of commit 810090e with the working
copies of ``rtl/`` at the time, and the patches in ``eco/`` applied to it
without fuzz.

.. list-table::
   :header-rows: 1

   * - level
     - database
   * - slice
     - ``build/rfe_slice_b/results/asap7/rfe_slice/base/3_place.odb``
   * - top
     - ``build/rfe_top_c/results/asap7/rfe_top/base/3_place.odb``, with spares
       added in a scratch copy

The top flow places no spares yet. ``make rfe_top_b0-spares`` therefore ran
``flow/common/spares.tcl`` on a copy of the placed top (2.5% of cell area,
denser over ``u_bank*``) and legalized it with ``detailed_placement``. That
gave 160 clusters, 2.69% of the 11,184.3 um2 of cells, with no placement
failure and a largest move of 2.5 um. Legalization moved other cells too, so
the top figures below show that the script works and how far its gates lie,
and not where they will lie in the A0 top.

Each run used ``make rfe_slice_b0-eco`` and ``make rfe_top_b0-eco`` with
``B0_SLICE_DB`` and ``B0_TOP_DB`` set to the databases above, then
``make rfe_slice_b0-equiv`` and ``make rfe_top_b0-equiv``, with OpenROAD on
2 threads.

Slice
-----

The strobe register is ``u_marker_strip/marker_mismatch_pulse`` (an SDFHx1,
which has only QN), about 179 um from the ``sts[7]`` pin at (4.0, 0) um. The
first version drove the pin from one spare inverter halfway along the path.
Timing at placement, with ideal clocks at the slow corner, missed the output
budget, because the register and the inverter each drove about half the
wire:

::

   17.5  172.8  129.4  129.4 v u_marker_strip/marker_mismatch_pulse$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   20.8  292.9  185.1  314.5 ^ spare_11_inv/Y (INVx1_ASAP7_75t_L)
         309.3   38.9  353.3 ^ sts[7] (out)
                        -4.9   slack (VIOLATED)

The script now takes the spare inverter nearest the register and a spare
BUFx2 nearest the middle of the remaining path:

::

   eco: sts[7] from u_marker_strip/marker_mismatch_pulse$_SDFF_PN0_ through spare_41_inv (9.5 um from it) and spare_11_buf (6.4 um from halfway)
    3.3   48.2   72.3   72.3 v u_marker_strip/marker_mismatch_pulse$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   16.0  203.8   96.3  168.6 ^ spare_41_inv/Y (INVx1_ASAP7_75t_L)
   20.9  139.4  110.4  278.9 ^ spare_11_buf/Y (BUFx2_ASAP7_75t_L)
         172.4   36.5  315.4 ^ sts[7] (out)
                        33.0   slack (MET)

The other ``sts`` bits have 63 to 203 ps of slack in the same run. The tie
cell that held the bit low in A0 stays in place with its output open.

Top
---

In each bank the QN of ``e5_first_ok`` feeds one OA21 (the code 5 term) and
the scan input of another register. The script leaves the scan input as it
is and moves the OA21 input to a spare AO22 whose A pair takes the QN of
``e5_first_ok`` and of ``e5_zero``. Its B pair stays on the cluster's tie,
so the gate is an AND of the two inverted flags. The slack through the
changed OA21 input, at placement with ideal clocks at the slow corner, was:

.. list-table::
   :header-rows: 1

   * - bank
     - spare
     - A0 slack (ps)
     - B0 slack (ps)
   * - 0
     - ``spare_68_ao22``
     - 642.8
     - 567.4
   * - 1
     - ``spare_72_ao22``
     - 603.1
     - 513.0
   * - 2
     - ``spare_80_ao22``
     - 638.8
     - 522.2
   * - 3
     - ``spare_90_ao22``
     - 566.4
     - 346.1

Bank 3 loses the most, because its ``e5_zero`` register was placed about
87 um west of its ``e5_first_ok`` register.

Gates per change
----------------

The run script compares instance names, masters, locations and orientations
before and after the change, and every instance pin's net.

.. list-table::
   :header-rows: 1

   * - change
     - spare gates
     - instances touched
     - added, removed, moved or resized
     - clock pins rewired
   * - ``rfe_slice_b0``
     - 2 (INVx1, BUFx2)
     - 3 (the two spares and the A0 tie cell)
     - 0 of 111,781
     - 0
   * - ``rfe_top_b0``
     - 4 (one AO22x1 in each bank)
     - 8 (the four spares and four OA21 gates)
     - 0 of 88,167
     - 0

Equivalence
-----------

For each change the cone of the changed endpoints (``sts[7]`` in the slice,
the D inputs of ``res_status`` in each bank) was cut at the register
outputs and written from the changed database. Yosys proved it equal to the
patched RTL with SAT, with every register of the RTL cut into an input by
``expose -evert-dff`` and matched by name. The slice cone has 2 cells and
one register input. Each bank cone has 10 cells and eight register inputs.

.. list-table::
   :header-rows: 1

   * - cone
     - against
     - result
   * - slice, B0 database
     - patched RTL
     - proved
   * - slice, B0 database
     - A0 RTL
     - fails, as it must
   * - each bank, B0 database
     - patched RTL
     - proved
   * - each bank, B0 database
     - A0 RTL
     - fails, as it must (in bank 0: bound term met, first-byte term not, zero
       length, a write)
   * - bank 3, A0 database
     - A0 RTL
     - proved
   * - slice, A0 database
     - A0 RTL
     - fails, because the A0 RTL keeps ``sts[7]`` as a register that reset
       clears, which synthesis replaced with a tie cell

What was proved is the combinational cone between registers. That the
changed registers' inputs and the rest of the netlist are those of A0 rests
on the pin comparison above, not on a proof. The whole B0 netlist against
the patched RTL is the sign-off equivalence check, which was not run.

Checks seen to fail
-------------------

- The run script on a script that moved a spare by one site stopped without
  writing a database: ``moved spare_11_inv (29322 65610 MX) -> (29376 65610 MX)``.
- Both ECO scripts refuse a B0 database (``sts[7] is not driven by one tie
  cell`` and ``spare_68_ao22 already reads the first-byte term of u_bank0.``).
- The cones against the A0 RTL, as in the table above.

Not checked
-----------

- Routing. On a routed database the scripts remove the wires of every
  touched net for an incremental route, but no route was run, so the layers
  used, the unchanged M1 and the B0 layer comparison are not checked.
- Timing with a clock tree, hold, extracted parasitics and the fast corner.
- The testbench on the patched RTL. It was linted only (Verilator
  ``-Wall``, the same warnings as the A0 RTL at both levels). The bench's
  ``RFE_B0`` define sets the model's ``b0`` flag.
- The B0 sign-off configurations were validated with ``signoff validate``
  only. The files that they name (a B0 synthesis, routed B0 databases and
  GDS, and the B0 slice views) do not exist yet.

On the routed slice
-------------------

The slice's change was applied to the routed database of run s11 with
global routes kept up to date around it (``ECO_LAYERS``): it took two spares
(an inverter 11.5 um from the strobe register and a buffer halfway to the
port), removed the tie cell from ``sts[7]`` and passed the cell and
connection checks. The detailed router then passed pin access, which had
stopped on an untouched scan enable pin (DRT-1231) on run s7, and was killed
for memory 90 seconds into its first pass, at 20 GB, while a sign-off run
and the top's placement ran beside it. A full detailed route of the slice
peaks at 42 GB, so the ECO's route needs the machine to itself. No B0 layout,
B0 sign-off or layer comparison exists yet.

The change was applied again to the routed slice of run s13 (commit
9fb2562), this time alone on the machine and with 14 threads. It took two
spares (an inverter 2.5 um from the strobe register and a buffer 9.3 um
from halfway to the port). The detailed router reached 20% of its first
pass in about two minutes and stopped there:

::

   [ERROR DRT-1231] Pin u_crc32c/q_data\[220\]$_DFF_P_/SE does not have access point

The router returns only the message's code to Tcl, so the retry in
``eco/run_eco.tcl`` could not read the pin from it. The make target now
names such pins (``B0_SLICE_REROUTE``), and their nets are routed again
with the rewired ones. With that, the first pass went past 20%, reached 30%
with 28 violations and was killed for memory: the process passed the
machine's 47 GB, against 41 GB at 20%. The slice's own route of run s13
peaked at 45.7 GB with 8 threads. No B0 layout, B0 sign-off or layer
comparison exists yet; the next attempt runs with fewer threads.
