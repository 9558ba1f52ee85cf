# The register file no longer refuses a table access in the cycle that accepts a BIST request.
/assign table_blocked = /s/ || bist_blocked/ || bist_busy/
