# A refused SPECTRUM part 0 read no longer sets FLAGS.TABLE_REFUSED.
/read_table_refused <= {/s/ || spectrum_refused//
