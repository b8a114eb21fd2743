// Functional patch of release 1.3 at gate level, over nets of the released 1.2 top.
//
// Written by hand from the RTL difference of eco/1.3/rtl.patch, because the netlist update's patch
// reads the address decode and apb_penable at the west end of the south channel, 370 um from the
// APB registers, and no mapping onto the spares drives such wires within the slew limit (plan of
// record, section Release 1.3). Every net read here already reaches the APB registers at the east
// end. Its function in the RTL's terms, which the sign-off's equivalence check proves:
//
//   _18965_     !bad_access, from paddr and pwrite
//   net50586    psel && !respond && rst_n: a response is prepared in this cycle
//   net50577    !pwrite && word == ID_WORD && !respond && rst_n (alignment and psel not included)
//   net50474    word != STATUS_WORD (alignment not included)
//   net785      !respond, a buffered copy of the register's QN
//   net43850    !pslverr, a buffered copy of the register's QN
//   eco1_n_303  respond's next state, which is rst_n && !penable while respond is 1
//   _19501_     rst_n: the APB reset synchronizer's output, or rst_apb_n itself in scan_mode
//   _19371_     !rst_n, the same bypass included
//   net172      pwrite
//   net27669    !mapped, which for a read of word 2 is !aligned
//   eco1_n_103, eco1_n_165, eco1_n_221   the released next state of prdata[0], [1] and [2]
//
// An access completes (respond && penable) where respond is 1 and its next state is 0, so the
// flag reads apb_penable through respond's next state. For a read of word 2 the access is bad
// only when it is misaligned, so !bad_access stands for the alignment. Set wins over the clear.
// While ID is loaded, prdata[0]'s released next state is 1 and prdata[1]'s is 0, and while STATUS
// is loaded prdata[2]'s is 0, so an XOR with the load flips the bit.
//
// The gates are already on the spare kinds, each named after the spare that it takes: the prdata
// logic and every reader of a weak released driver in group g001 beside the APB registers, the
// flag's next state in g002 between them and the flag's flop (spare_g006_ff_1, 45 um away), whose
// QN a buffer of g006 carries back. Wires of more than 10 um start at a BUFx2, an INVx1 or a
// buffer of the released design, and the one weak released driver read (_18965_, a NOR2xp33)
// gets one load, 7 um away. An AO22 with its inputs paired serves as an OR2, and an OAI21 with
// A1 and A2 joined as a NAND2.
//
// The flag joins scan chain 20 between u_apb_regs.clear[4] and u_apb_regs.request, whose link
// runs through two buffers (clear[4] QN, BUFx2 at x = 430 um, net50509, BUFx3 at x = 410 um,
// request SI): the flag's SI takes net50509, beside the flop, and its QN drives the BUFx3.
//
// Directives for scripts/eco13_patch.py (hand):
// register u_apb_regs.error_flag$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R D=flag_d QN=flag_qn
// move u_apb_regs.prdata[0]$_DFFE_PP_ D eco1_n_103 prdata0_d
// move u_apb_regs.prdata[1]$_DFFE_PP_ D eco1_n_165 prdata1_d
// move u_apb_regs.prdata[2]$_DFFE_PP_ D eco1_n_221 prdata2_d
// chain si net50509 cut load_slew51378 A

module eco13_patch (
  input  net50586,
  input  _18965_,
  input  net50577,
  input  net50474,
  input  net172,
  input  net785,
  input  net43850,
  input  eco1_n_303,
  input  _19371_,
  input  net27669,
  input  _19501_,
  input  eco1_n_103,
  input  eco1_n_165,
  input  eco1_n_221,
  input  flag_qn,
  output flag_d,
  output prdata0_d,
  output prdata1_d,
  output prdata2_d
);
  // PRDATA, IN g001
  NAND2xp5_ASAP7_75t_L spare_g001_nand2_0 (.A(net50586), .B(_18965_), .Y(prepare_n));   // ~(prepare && allowed)
  INVx1_ASAP7_75t_L    spare_g001_inv_0   (.A(prepare_n), .Y(prepare));
  NAND2xp5_ASAP7_75t_L spare_g001_nand2_1 (.A(prepare), .B(net50577), .Y(id_read_n));
  XNOR2xp5_ASAP7_75t_L spare_g001_xnor2_0 (.A(eco1_n_103), .B(id_read_n), .Y(prdata0_d));
  AO22x1_ASAP7_75t_L   spare_g001_ao22_0  (.A1(eco1_n_165), .A2(eco1_n_165), .B1(prepare), .B2(net50577), .Y(prdata1_d));
  NOR2xp33_ASAP7_75t_L spare_g001_nor2_0  (.A(net172), .B(net50474), .Y(status_word_read));   // !pwrite && word 2
  OAI21xp5_ASAP7_75t_L spare_g001_oai21_0 (.A1(prepare), .A2(prepare), .B(status_word_read), .Y(status_read_n));
  NOR2xp33_ASAP7_75t_L spare_g001_nor2_1  (.A(status_read_n), .B(flag_qn_buf), .Y(status_flag));
  XOR2xp5_ASAP7_75t_L  spare_g001_xor2_0  (.A(eco1_n_221), .B(status_flag), .Y(prdata2_d));
  INVx1_ASAP7_75t_L    spare_g001_inv_1   (.A(status_word_read), .Y(status_word_read_n));
  BUFx2_ASAP7_75t_L    spare_g001_buf_0   (.A(eco1_n_303), .Y(respond_next));

  // FLAG, IN g002
  NOR2xp33_ASAP7_75t_L spare_g002_nor2_0  (.A(net785), .B(respond_next), .Y(completes));
  NOR2xp33_ASAP7_75t_L spare_g002_nor2_1  (.A(net43850), .B(_19371_), .Y(error_rst));        // pslverr && rst_n
  NAND2xp5_ASAP7_75t_L spare_g002_nand2_0 (.A(completes), .B(error_rst), .Y(set_n));
  AO22x1_ASAP7_75t_L   spare_g002_ao22_0  (.A1(status_word_read_n), .A2(status_word_read_n), .B1(net27669), .B2(net27669),
                                           .Y(status_ok_n));                                  // not a read of STATUS, aligned
  INVx1_ASAP7_75t_L    spare_g002_inv_0   (.A(status_ok_n), .Y(status_ok));
  NAND2xp5_ASAP7_75t_L spare_g002_nand2_1 (.A(completes), .B(status_ok), .Y(clear_n));
  OAI21xp5_ASAP7_75t_L spare_g002_oai21_0 (.A1(clear_n), .A2(clear_n), .B(_19501_), .Y(clear_or_rst));
  OAI22xp5_ASAP7_75t_L spare_g002_oai22_0 (.A1(set_n), .A2(set_n), .B1(flag_qn_buf), .B2(clear_or_rst), .Y(flag_next));
  BUFx2_ASAP7_75t_L    spare_g002_buf_0   (.A(flag_next), .Y(flag_d));

  // FLAG QN, IN g006
  BUFx2_ASAP7_75t_L    spare_g006_buf_0   (.A(flag_qn), .Y(flag_qn_buf));
endmodule
