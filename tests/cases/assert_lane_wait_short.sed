# The second wait stage follows the issue directly, one cycle before the drain data can arrive.
s/wait2_valid <= wait1_valid;/wait2_valid <= issue_valid;/
