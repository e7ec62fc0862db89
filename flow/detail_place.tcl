# Supplies of placed cells
# Port buffers, repair buffers and the scan port buffers come without supply
# connections until the next global_connect.
global_connect
