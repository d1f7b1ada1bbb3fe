# buffers added by the placer and the resizer join the supply nets here, by the rules stored with the grid
global_connect
