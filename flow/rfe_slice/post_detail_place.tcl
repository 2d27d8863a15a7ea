# repair buffers arrive after the grid, so their supply pins are joined here
global_connect
