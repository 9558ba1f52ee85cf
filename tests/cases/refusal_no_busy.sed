# The register file no longer refuses a table access while BIST_BUSY is 1, so the gate unit drops it unflagged.
/assign table_blocked = /s/ || bist_blocked/ || bist_starting/
