# spare flop of the change, and the register of the patched sources that it stands for
spare_0_7_dff0 u_axil_regs.enable_clearing$_DFF_P_
