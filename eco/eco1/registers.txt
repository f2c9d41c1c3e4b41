# registers whose next state the patch changes, by name in the resynthesized netlist

# solve order, captured when the solve completes
u_solver.solve_order[0]
u_solver.solve_order[1]
u_solver.solve_order[2]
u_solver.solve_order[3]

# status sender: the order joins the launch condition and the held status
u_registers.u_crossing.status_request
u_registers.u_crossing.refresh_due
u_registers.u_crossing.status_due
u_registers.u_crossing.status_hold[0]
u_registers.u_crossing.status_hold[1]
u_registers.u_crossing.status_hold[2]
u_registers.u_crossing.status_hold[3]
u_registers.u_crossing.status_hold[4]
u_registers.u_crossing.status_hold[5]
u_registers.u_crossing.status_hold[6]
u_registers.u_crossing.status_hold[7]
u_registers.u_crossing.status_hold[8]
u_registers.u_crossing.status_hold[9]
u_registers.u_crossing.status_hold[10]
u_registers.u_crossing.status_hold[11]
u_registers.u_crossing.status_hold[12]
u_registers.u_crossing.status_hold[13]
u_registers.u_crossing.status_hold[14]
u_registers.u_crossing.status_hold[15]
u_registers.u_crossing.status_hold[16]
u_registers.u_crossing.status_hold[17]
u_registers.u_crossing.status_hold[18]
u_registers.u_crossing.status_hold[19]
u_registers.u_crossing.status_hold[20]
u_registers.u_crossing.status_hold[21]
u_registers.u_crossing.status_hold[22]
u_registers.u_crossing.status_hold[23]

# status receiver and the STATUS read
u_registers.status[19]
u_registers.status[20]
u_registers.status[21]
u_registers.status[22]
u_registers.reg_rdata[4]
u_registers.reg_rdata[5]
u_registers.reg_rdata[6]
u_registers.reg_rdata[7]
