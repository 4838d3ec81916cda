# buffers from repair came after the grid
global_connect
