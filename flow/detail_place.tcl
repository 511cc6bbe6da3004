# Supplies of the cells that timing repair added before legalization
global_connect
