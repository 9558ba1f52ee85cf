# A skew table request stays raised after its access, so the macro port is still claimed when the lane's events arrive.
s/table_request <= {table_start \&\& table_lane, table_start \&\& !table_lane};/table_request <= table_request | {table_start \&\& table_lane, table_start \&\& !table_lane};/
