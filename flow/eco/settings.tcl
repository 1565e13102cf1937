# REWRITTEN REGISTERS
# The patch rewrites the sequencer's next state (the timeout and the exit
# from OFF), which every register of the sequencer follows, and the
# interrupt, which takes the second fault. Their fan-in cones are taken
# whole from the new synthesis, since they are small.
set eco_rewritten {u_sequencer.* u_regs.irq_q*}

# READ FIELDS
# New fields of existing registers that join the read data at the flops:
# name, the low three bits of the register's word address (the upper ones
# are 0), the field's register and the read data bit of its LSB.
set eco_read_fields {
  ramp_timeout {0 0 1} u_regs.ramp_timeout_q 16
  ramp_fault   {1 1 0} u_regs.ramp_fault_q   1
}

# REPAIR OF THE PATCH
# Setup slack kept on the new logic before routing, in ps. The patch's
# worst paths cross from reg_clk to clk into the sequencer, and routing and
# sign-off's extraction took about 10 ps from them.
set eco_setup_margin 10
