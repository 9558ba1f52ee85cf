# The gate unit holds table accesses back until its engine has wound down, not only while the controller's run is 1.
/assign table_access = /s/~bist_run/~bist_hold/
