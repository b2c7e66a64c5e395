# metal-only change of release 1.2, range revision: every pin that changes net, and every
# pin of each spare that the change uses. Columns: instance, pin, net before, net after
# ('-' for no net). Spares from group 11.

# resident_off register, clocked by the configuration gate, holding in shift
eco_spare_g11_SDFHx1_0      CLK  eco_spare_g11_lo1  clknet_0__07948_
eco_spare_g11_SDFHx1_0      D    eco_spare_g11_lo1  eco_metal1_resident_off_d
eco_spare_g11_SDFHx1_0      SE   eco_spare_g11_lo1  net5485
eco_spare_g11_SDFHx1_0      SI   eco_spare_g11_lo1  eco_metal1_resident_off
eco_spare_g11_SDFHx1_0      QN   -                  eco_metal1_resident_off_n
eco_spare_g11_INVx1_0       A    eco_spare_g11_lo0  eco_metal1_resident_off_n
eco_spare_g11_INVx1_0       Y    -                  eco_metal1_resident_off

# next state: wdata[1] on a CONTROL write, else hold, and 0 in reset
eco_spare_g11_AO22x1_0      A1   eco_spare_g11_lo0  _10906_
eco_spare_g11_AO22x1_0      A2   eco_spare_g11_lo0  _14333_
eco_spare_g11_AO22x1_0      B1   eco_spare_g11_lo0  _14017_
eco_spare_g11_AO22x1_0      B2   eco_spare_g11_lo0  eco_metal1_resident_off
eco_spare_g11_AO22x1_0      Y    -                  eco_metal1_control_bit1
eco_spare_g11_OA21x2_0      A1   eco_spare_g11_lo0  eco_metal1_control_bit1
eco_spare_g11_OA21x2_0      A2   eco_spare_g11_lo0  eco_spare_g11_lo0
eco_spare_g11_OA21x2_0      B    eco_spare_g11_lo0  net4619
eco_spare_g11_OA21x2_0      Y    -                  eco_metal1_resident_off_d

# read_window qualifier on the reset input of the window compare
eco_spare_g11_NOR2xp67_0    A    eco_spare_g11_lo0  net5351
eco_spare_g11_NOR2xp67_0    B    eco_spare_g11_lo0  eco_metal1_resident_off
eco_spare_g11_NOR2xp67_0    Y    -                  eco_metal1_read_window_reset_n
_66264_                     C    net4619            eco_metal1_read_window_reset_n

# REVISION bit 16: read data bit 12 on a read of address 0
eco_spare_g11_AO21x1_1      A1   eco_spare_g11_lo0  _10885_
eco_spare_g11_AO21x1_1      A2   eco_spare_g11_lo0  _14134_
eco_spare_g11_AO21x1_1      B    eco_spare_g11_lo0  _14194_
eco_spare_g11_AO21x1_1      Y    -                  eco_metal1_rdata16_d
u_registers.rdata_core[16]$_SDFF_PP0_  D  _14194_  eco_metal1_rdata16_d

# CONTROL bit 1 read back: a read of CONTROL, out of reset, with the bit set
eco_spare_g11_NOR2xp67_1    A    eco_spare_g11_lo0  _14017_
eco_spare_g11_NOR2xp67_1    B    eco_spare_g11_lo0  _10919_
eco_spare_g11_NOR2xp67_1    Y    -                  eco_metal1_control_read
eco_spare_g11_AO21x1_0      A1   eco_spare_g11_lo0  eco_metal1_resident_off
eco_spare_g11_AO21x1_0      A2   eco_spare_g11_lo0  eco_metal1_control_read
eco_spare_g11_AO21x1_0      B    eco_spare_g11_lo0  _14038_
eco_spare_g11_AO21x1_0      Y    -                  eco_metal1_rdata1_d
u_registers.rdata_core[1]$_SDFF_PP0_  D  _14038_  eco_metal1_rdata1_d
