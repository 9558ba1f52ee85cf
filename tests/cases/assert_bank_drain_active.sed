# The drain reads the buffer that collects events instead of the idle one.
s/(drain_buffer == b\[0\])/(drain_buffer != b[0])/
