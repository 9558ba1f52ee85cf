# The bypass of the word written two cycles before is never used, so a read that meets that write takes the macro's stale data.
s/assign older_hit = .*/assign older_hit = 1'b0;/
