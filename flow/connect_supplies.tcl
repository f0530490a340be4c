# repair and clock buffers join the supply nets here, because placement adds them after the grid
global_connect
