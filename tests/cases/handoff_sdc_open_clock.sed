# The clock pin of one register port flop is left unconnected.
/^ *SDFH[^ ]* \\u_regs\.rdata\[0\]\$/,/;/s/\.CLK([^)]*)/.CLK()/
