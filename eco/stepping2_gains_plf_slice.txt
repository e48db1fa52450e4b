# Flat-timing gains for the slice's second stepping (eco/flat_gain.tcl)
#
# Each line is an endpoint inside the slice and the setup gain, in ps, that
# its own chain must find: the worst flat miss over the four slice instances
# in the flat timing of run plf-stepping2-2 (make flat-timing-stepping2,
# slow corner, mode func), plus the rounds' setup target of 5 ps. Both are
# clock gate enables fed from a crossbar input of the top, whose path the
# slice times against its port budget and the top through the slice's view.

# xb1_req_ready -> u_slice1, -19.2 ps (u_slice2 -9.1 ps)
u_egress.u_skid_gate.u_icg/ENA 24.2

# xb3_rsp_valid -> u_slice3, -3.7 ps
u_response.u_main_gate.u_icg/ENA 8.7
