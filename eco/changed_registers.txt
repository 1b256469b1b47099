u_regs.cross_rdata[0]
u_regs.cross_rdata[1]
u_regs.cross_rdata[2]
u_regs.cross_rdata[3]
u_regs.cross_rdata[4]
u_regs.cross_rdata[5]
u_regs.cross_rdata[8]
u_regs.cross_rdata[9]
u_regs.cross_rdata[10]
u_regs.cross_rdata[11]
u_regs.cross_rdata[12]
u_regs.cross_rdata[13]
u_regs.cross_rdata[14]
u_regs.cross_rdata[15]
