# The spectrum store holds a read back until its BIST engine is idle, not only while the run is 1.
/assign take_read = /s/~bist_run/~shut/
