# we_in stuck at 1 instead, which turns a read into a write
s/-mode const1 -port ce_in/-mode const1 -port we_in/
