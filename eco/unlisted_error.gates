# Release 1.2: an access to an unlisted address gets the ERROR response.
#
# gate NAME CELL INPUTS...   a spare gate, inputs in the cell's pin order
# drive REGISTER GATE        the gate drives the register's D pin
#
# Signals: port:NAME is an input port after its port buffer, qn:REGISTER a
# register's inverted output, d:REGISTER the net now at its D pin, and a gate's
# name its output. a[4:0] stands for haddr[6:2].

# WORDS ABOVE 0x07C
gate high_a        NOR2   port:haddr[11] port:haddr[10]
gate high_b        NOR2   port:haddr[9] port:haddr[8]
gate high_any      NAND2  high_a high_b
gate high_zero     NOR2   high_any port:haddr[7]

# WORDS UP TO 0x07C
# Listed: a = 0 to 8, 12 to 14 and 16 to 19. With a[4] low, a word of 8 to 15
# is unlisted when a[2] ? a[1] & a[0] : a[1] | a[0] (low_pick). With a[4] high,
# it is unlisted when a[3] or a[2] is set.
gate low_upper_n   NOR2   port:haddr[5] port:haddr[4]
gate low_and_n     NAND2  port:haddr[3] port:haddr[2]
gate low_or_n      NOR2   port:haddr[3] port:haddr[2]
gate low_pick      AOI21  port:haddr[4] low_and_n low_or_n
gate low_mid_n     NAND2  port:haddr[5] low_pick
gate low_upper     INV    low_upper_n
gate low_top_n     NAND2  port:haddr[6] low_upper
gate low_unlisted  NAND2  low_mid_n low_top_n
gate low_listed    INV    low_unlisted

# ACCESS THAT THE ADDRESS PHASE DECODES
# The data phase is idle, write or error end (0, 1, 3, or the unused 7), so
# busy is ~(~p2 & ~p1 | p1 & p0) on the inverted outputs.
gate phase_ends    NOR2   qn:u_regs.phase_q[1] qn:u_regs.phase_q[0]
gate phase_busy    AOI21  qn:u_regs.phase_q[2] qn:u_regs.phase_q[1] phase_ends
gate select_n      NAND2  port:hsel port:htrans[1]
gate ready_n       NAND2  port:hready port:hsize[1]
gate size_rest     NOR2   port:hsize[0] port:hsize[2]
gate selected      NOR2   select_n ready_n
gate access_n      NAND2  selected size_rest
gate accepted      NOR2   access_n phase_busy
# fresh_q[0] loads the fabric reset (rst_n) on every edge, so its D net is rst_n.
gate qualified_n   NAND2  accepted d:u_regs.fresh_q[0]

# UNLISTED ACCESS
gate unlisted      AOI21  high_zero low_listed qualified_n

# NEXT STATE
# ERROR is phase 2: bit 1 rises, hresp rises and hreadyout falls.
gate phase_1_n     NOR2   d:u_regs.phase_q[1] unlisted
gate phase_1       INV    phase_1_n
gate hresp_n       NOR2   d:u_regs.hresp_q unlisted
gate hresp         INV    hresp_n
gate hreadyout_old_n INV  d:u_regs.hreadyout_q
gate hreadyout     NOR2   hreadyout_old_n unlisted
drive u_regs.phase_q[1] phase_1
drive u_regs.hresp_q hresp
drive u_regs.hreadyout_q hreadyout
