# Supply connections after repair

# Connect the supplies of the buffers that timing repair added
global_connect
