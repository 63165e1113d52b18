# deliberate test bug: u_regs.scratch[5] loads the inverse of its next state
/\\u_regs\.scratch\[5\]\$/,/);/s/\.D(\([^)]*\))/.D(~\1)/
