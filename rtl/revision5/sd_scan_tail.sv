// Scan chain ends; the flow stitches each chain in front of its buffer
module sd_scan_tail (
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  (* keep *) sg13g2_buf_1 u_tail0 (.A(scan_in[0]), .X(scan_out[0]));
  (* keep *) sg13g2_buf_1 u_tail1 (.A(scan_in[1]), .X(scan_out[1]));
  (* keep *) sg13g2_buf_1 u_tail2 (.A(scan_in[2]), .X(scan_out[2]));
  (* keep *) sg13g2_buf_1 u_tail3 (.A(scan_in[3]), .X(scan_out[3]));

endmodule
