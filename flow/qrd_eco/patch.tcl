# RELEASE NETS
# The nets of release 1.1's top that the patch reads, each with the cell
# that drives it there. Registers store their value, so a flop's QN is the
# complement.
set release_nets {
  addr0             _24316_   INVx1_ASAP7_75t_R
  addr1             _24313_   INVx1_ASAP7_75t_R
  addr2_n           _05479_   SDFHx1_ASAP7_75t_R
  addr3             _24604_   INVx1_ASAP7_75t_R
  addr_high_zero    _24312_   AND4x1_ASAP7_75t_R
  write             _25861_   INVx1_ASAP7_75t_R
  armed             _24310_   INVx1_ASAP7_75t_R
  taken             net14600  BUFx2_ASAP7_75t_R
  status_read       _24339_   AND4x1_ASAP7_75t_R
  clear_or_reset_n  _24490_   INVx2_ASAP7_75t_R
  drop              net18991  BUFx3_ASAP7_75t_SL
  core_reset        net13652  BUFx2_ASAP7_75t_R
}
# status_read     armed, no write and address 0x01
# clear_or_reset_n  low on a core reset or a write to DROPPED
# drop            the router's drop, as DROPPED's counter reads it
# core_reset      the core reset, high while it is asserted

# READ DATA
# Bits of u_reg_port.read_data that the patch sets: STATUS bit 4, and the
# ones of the ID word 0x5152_0102.
set read_data_flop {u_reg_port.read_data[%d]$_DFFE_PP_}
set read_bits {4 1 8 17 20 22 24 28 30}

# ROLES
# role: cell, cluster, its inputs by pin, and where its output goes. An
# input names a release net, another role's output, bitN (the release's
# next state of read_data bit N) or one of chain, scan_enable and clock. A
# pin left out stays on the cluster's tie net, so an AOI21 with A1 and A2
# joined is a NOR2, and an OAI21 with A2 tied low is a NAND2. An output
# bitN replaces the D net of read_data bit N.
set patch_roles {
  load_n          {NAND2x1_ASAP7_75t_R corner_04 {A taken B armed}  net}
  id_load         {NOR2x1_ASAP7_75t_R  corner_04 {A write B load_n}  net}
  id_high_n       {OAI21x1_ASAP7_75t_R corner_04 {A1 id_load B addr_high_zero}  net}
  id_read         {AOI21x1_ASAP7_75t_R corner_04 {A1 id_address_n A2 id_address_n B id_high_n}  net}
  id_buffer       {BUFx12f_ASAP7_75t_R corner_04 {A id_read}  net}
  status_xor      {XOR2x1_ASAP7_75t_R  corner_04 {A bit4 B status_bit}  bit4}
  id_low          {AOI21x1_ASAP7_75t_R corner_03 {A1 addr0 A2 addr0 B addr1}  net}
  id_middle       {NOR2x1_ASAP7_75t_R  corner_03 {A addr2_n B addr3}  net}
  id_address_n    {NAND2x1_ASAP7_75t_R corner_03 {A id_low B id_middle}  net}
  status_select   {OAI21x1_ASAP7_75t_R corner_03 {A1 status_read B taken}  net}
  id_xor8         {XOR2x1_ASAP7_75t_R  corner_03 {A bit8 B id_buffer}  bit8}
  drop_seen       {SDFHx1_ASAP7_75t_R  corner_14 {D drop_seen_next SI chain SE scan_enable CLK clock}  net}
  drop_seen_copy  {INVx2_ASAP7_75t_R   corner_14 {A drop_seen}  net}
  hold_n          {AOI21x1_ASAP7_75t_R corner_14 {A1 drop_seen_copy A2 clear_or_reset_n B drop}  net}
  drop_seen_next  {NOR2x1_ASAP7_75t_R  corner_14 {A core_reset B hold_n}  net}
  id_xor17        {XOR2x1_ASAP7_75t_R  corner_14 {A bit17 B id_buffer}  bit17}
  status_bit      {AOI21x1_ASAP7_75t_R corner_02 {A1 status_select A2 status_select B drop_seen}  net}
  id_or20_n       {NOR2x1_ASAP7_75t_R  corner_02 {A bit20 B id_buffer}  net}
  id_or20         {INVx2_ASAP7_75t_R   corner_02 {A id_or20_n}  bit20}
  id_xor22        {XOR2x1_ASAP7_75t_R  corner_02 {A bit22 B id_buffer}  bit22}
  id_or24_n       {NOR2x1_ASAP7_75t_R  corner_13 {A bit24 B id_buffer}  net}
  id_or24         {INVx2_ASAP7_75t_R   corner_13 {A id_or24_n}  bit24}
  id_xor28        {XOR2x1_ASAP7_75t_R  corner_13 {A bit28 B id_buffer}  bit28}
  id_xor30        {XOR2x1_ASAP7_75t_R  corner_01 {A bit30 B id_buffer}  bit30}
  id_xor1         {XOR2x1_ASAP7_75t_R  corner_24 {A bit1 B id_buffer}  bit1}
}
