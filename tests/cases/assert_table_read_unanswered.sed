# The gate unit answers only table writes, so a skew table read stays pending.
s/table_pending <= table_request;/table_pending <= table_request \& table_write;/
