# Supply pins of the cells that this step added (buffers, resized cells, tie cells)
global_connect
