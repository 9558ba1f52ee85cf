# The count of outstanding words resets to 3, above the queue depth of 2.
s/outstanding <= 2'd0;/outstanding <= 2'd3;/
