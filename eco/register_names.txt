# Spare flip-flops of release 1.4 and the RTL registers that they hold, for
# the equivalence proof (specification, section 17.3)
spare_g026_sdfh_0 regs.ctrl_freeze$_SDFFE_PP0P_
