# The register file reads the spectrum store for a part 0 read while a BIST holds it, though it still flags the read.
/assign spectrum_start = /s/ && !bist_blocked//
