// Revision number of the layout: the IDCODE version field and the low byte of
// the ID register. Each bit is the output of a tie cell, and beside it stands
// a tie cell of the other value whose output is left open, so that moving the
// bit's net from one tie output to the other, a change of Metal1 to Metal5
// alone, changes the bit. Synthesis keeps both cells and cannot fold the
// value into the logic that reads it. The layout places each bit's two cells
// side by side (flow/spares.tcl).
//
// The 256-column parts are at revision 5: IDCODE version 0x5 (IDCODE
// 0x55D47001), ID low byte 0x05 (ID 0x5D05). Revisions 1 to 4 had 0x1 to
// 0x4 in both. The 512-column part is at its first version, 0x1
// and 0x01 (IDCODE 0x15D48001, ID 0x5E01).
module sd_revision #(
  parameter logic [3:0] IDCODE_VERSION = 4'h5,
  parameter logic [7:0] ID_REVISION    = 8'h05
) (
  output logic [3:0] idcode_version,
  output logic [7:0] id_revision
);

  localparam logic [11:0] VALUE = {IDCODE_VERSION, ID_REVISION};

  logic [11:0] value;

  for (genvar i = 0; i < 12; i++) begin : g_bit
    (* keep *) logic high;
    (* keep *) logic low;
    (* keep *) sg13g2_tiehi u_high (.L_HI(high));
    (* keep *) sg13g2_tielo u_low (.L_LO(low));
    assign value[i] = VALUE[i] ? high : low;
  end

  assign {idcode_version, id_revision} = value;

endmodule
