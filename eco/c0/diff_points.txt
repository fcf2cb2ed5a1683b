# Register inputs at which C0's netlist differs from B0's: bit 0 of each of the
# 24 values of both slot registers, and both saturation flags. Generated once
# from the expanded record's layout (value v of a slot is bits 16v+15:16v) with
#   for slot in 0 1; do for value in $(seq 0 23); do
#     echo "u_unpack.u_expand.data$slot[$((16 * value))]"; done; done
# and the two sat_event lines added by hand.
u_unpack.u_expand.data0[0]
u_unpack.u_expand.data0[16]
u_unpack.u_expand.data0[32]
u_unpack.u_expand.data0[48]
u_unpack.u_expand.data0[64]
u_unpack.u_expand.data0[80]
u_unpack.u_expand.data0[96]
u_unpack.u_expand.data0[112]
u_unpack.u_expand.data0[128]
u_unpack.u_expand.data0[144]
u_unpack.u_expand.data0[160]
u_unpack.u_expand.data0[176]
u_unpack.u_expand.data0[192]
u_unpack.u_expand.data0[208]
u_unpack.u_expand.data0[224]
u_unpack.u_expand.data0[240]
u_unpack.u_expand.data0[256]
u_unpack.u_expand.data0[272]
u_unpack.u_expand.data0[288]
u_unpack.u_expand.data0[304]
u_unpack.u_expand.data0[320]
u_unpack.u_expand.data0[336]
u_unpack.u_expand.data0[352]
u_unpack.u_expand.data0[368]
u_unpack.u_expand.data1[0]
u_unpack.u_expand.data1[16]
u_unpack.u_expand.data1[32]
u_unpack.u_expand.data1[48]
u_unpack.u_expand.data1[64]
u_unpack.u_expand.data1[80]
u_unpack.u_expand.data1[96]
u_unpack.u_expand.data1[112]
u_unpack.u_expand.data1[128]
u_unpack.u_expand.data1[144]
u_unpack.u_expand.data1[160]
u_unpack.u_expand.data1[176]
u_unpack.u_expand.data1[192]
u_unpack.u_expand.data1[208]
u_unpack.u_expand.data1[224]
u_unpack.u_expand.data1[240]
u_unpack.u_expand.data1[256]
u_unpack.u_expand.data1[272]
u_unpack.u_expand.data1[288]
u_unpack.u_expand.data1[304]
u_unpack.u_expand.data1[320]
u_unpack.u_expand.data1[336]
u_unpack.u_expand.data1[352]
u_unpack.u_expand.data1[368]
u_unpack.u_expand.sat_event[0]
u_unpack.u_expand.sat_event[1]
