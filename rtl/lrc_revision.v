module lrc_revision (
  output [7:0] id_release,
  output [3:0] idcode_version
);

  // Each bit has a tie-high and a tie-low cell of its own, and only one of the
  // two drives it. A later revision moves that connection in metal and vias
  // alone, so both cells stay, the open one included.

  // ID low byte, 0x30 from release 3.0
  (* keep, dont_touch = "true" *) sg13g2_tiehi bit0_hi (.L_HI());
  (* keep, dont_touch = "true" *) sg13g2_tielo bit0_lo (.L_LO(id_release[0]));

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit1_hi (.L_HI());
  (* keep, dont_touch = "true" *) sg13g2_tielo bit1_lo (.L_LO(id_release[1]));

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit2_hi (.L_HI());
  (* keep, dont_touch = "true" *) sg13g2_tielo bit2_lo (.L_LO(id_release[2]));

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit3_hi (.L_HI());
  (* keep, dont_touch = "true" *) sg13g2_tielo bit3_lo (.L_LO(id_release[3]));

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit4_hi (.L_HI(id_release[4]));
  (* keep, dont_touch = "true" *) sg13g2_tielo bit4_lo (.L_LO());

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit5_hi (.L_HI(id_release[5]));
  (* keep, dont_touch = "true" *) sg13g2_tielo bit5_lo (.L_LO());

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit6_hi (.L_HI());
  (* keep, dont_touch = "true" *) sg13g2_tielo bit6_lo (.L_LO(id_release[6]));

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit7_hi (.L_HI());
  (* keep, dont_touch = "true" *) sg13g2_tielo bit7_lo (.L_LO(id_release[7]));

  // IDCODE version in bits 31 to 28, 0x3 from release 3.0
  (* keep, dont_touch = "true" *) sg13g2_tiehi bit8_hi (.L_HI(idcode_version[0]));
  (* keep, dont_touch = "true" *) sg13g2_tielo bit8_lo (.L_LO());

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit9_hi (.L_HI(idcode_version[1]));
  (* keep, dont_touch = "true" *) sg13g2_tielo bit9_lo (.L_LO());

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit10_hi (.L_HI());
  (* keep, dont_touch = "true" *) sg13g2_tielo bit10_lo (.L_LO(idcode_version[2]));

  (* keep, dont_touch = "true" *) sg13g2_tiehi bit11_hi (.L_HI());
  (* keep, dont_touch = "true" *) sg13g2_tielo bit11_lo (.L_LO(idcode_version[3]));

endmodule
