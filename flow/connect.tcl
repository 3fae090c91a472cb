# Supply pins of the cells that a repair step has just added
global_connect
