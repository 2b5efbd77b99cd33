# supplies of new cells
global_connect
