# metal-only change of release 1.2, base revision: every pin that changes net, and every
# pin of each spare that the change uses. Columns: instance, pin, net before, net after
# ('-' for no net). Spares from group 11.

# resident_off register, clocked by the configuration gate, holding in shift
eco_spare_g11_SDFHx1_0      CLK  eco_spare_g11_lo1  clknet_leaf_2__07707_
eco_spare_g11_SDFHx1_0      D    eco_spare_g11_lo1  eco_metal1_resident_off_d
eco_spare_g11_SDFHx1_0      SE   eco_spare_g11_lo1  net4204
eco_spare_g11_SDFHx1_0      SI   eco_spare_g11_lo1  eco_metal1_resident_off
eco_spare_g11_SDFHx1_0      QN   -                  eco_metal1_resident_off_n
eco_spare_g11_INVx1_0       A    eco_spare_g11_lo0  eco_metal1_resident_off_n
eco_spare_g11_INVx1_0       Y    -                  eco_metal1_resident_off

# next state: wdata[1] on a CONTROL write, else hold, and 0 in reset
eco_spare_g11_AO22x1_0      A1   eco_spare_g11_lo0  _12185_
eco_spare_g11_AO22x1_0      A2   eco_spare_g11_lo0  _14761_
eco_spare_g11_AO22x1_0      B1   eco_spare_g11_lo0  _14436_
eco_spare_g11_AO22x1_0      B2   eco_spare_g11_lo0  eco_metal1_resident_off
eco_spare_g11_AO22x1_0      Y    -                  eco_metal1_control_bit1
eco_spare_g11_OA21x2_0      A1   eco_spare_g11_lo0  eco_metal1_control_bit1
eco_spare_g11_OA21x2_0      A2   eco_spare_g11_lo0  eco_spare_g11_lo0
eco_spare_g11_OA21x2_0      B    eco_spare_g11_lo0  net4799
eco_spare_g11_OA21x2_0      Y    -                  eco_metal1_resident_off_d

# read_window qualifier on the reset input of the window compare
eco_spare_g11_OA21x2_1      A1   eco_spare_g11_lo0  net4799
eco_spare_g11_OA21x2_1      A2   eco_spare_g11_lo0  eco_spare_g11_lo0
eco_spare_g11_OA21x2_1      B    eco_spare_g11_lo0  eco_metal1_resident_off_n
eco_spare_g11_OA21x2_1      Y    -                  eco_metal1_read_window_reset_n
_58942_                     A    net4799            eco_metal1_read_window_reset_n

# REVISION bit 16: read data bit 12 on a read of address 0
eco_spare_g11_NOR2xp67_0    A    eco_spare_g11_lo0  _12188_
eco_spare_g11_NOR2xp67_0    B    eco_spare_g11_lo0  _14558_
eco_spare_g11_NOR2xp67_0    Y    -                  eco_metal1_revision_read
eco_spare_g11_NOR2xp67_1    A    eco_spare_g11_lo0  eco_metal1_revision_read
eco_spare_g11_NOR2xp67_1    B    eco_spare_g11_lo0  _14620_
eco_spare_g11_NOR2xp67_1    Y    -                  eco_metal1_rdata16_n
eco_spare_g11_INVx1_1       A    eco_spare_g11_lo0  eco_metal1_rdata16_n
eco_spare_g11_INVx1_1       Y    -                  eco_metal1_rdata16_d
u_registers.rdata_core[16]$_SDFF_PP0_  D  _14620_  eco_metal1_rdata16_d

# CONTROL bit 1 read back: a read of CONTROL, out of reset, with the bit set
eco_spare_g11_NOR2xp67_2    A    eco_spare_g11_lo0  _14436_
eco_spare_g11_NOR2xp67_2    B    eco_spare_g11_lo0  _14449_
eco_spare_g11_NOR2xp67_2    Y    -                  eco_metal1_control_read
eco_spare_g11_AO21x1_0      A1   eco_spare_g11_lo0  eco_metal1_resident_off
eco_spare_g11_AO21x1_0      A2   eco_spare_g11_lo0  eco_metal1_control_read
eco_spare_g11_AO21x1_0      B    eco_spare_g11_lo0  _14453_
eco_spare_g11_AO21x1_0      Y    -                  eco_metal1_rdata1_d
u_registers.rdata_core[1]$_SDFF_PP0_  D  _14453_  eco_metal1_rdata1_d
