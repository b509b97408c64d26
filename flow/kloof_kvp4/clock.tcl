# Kloof-KVP four-lane derivative: clock tree settings
#
# The first flop of a scan chain captures from scan_in, so it is a port
# register, and the chains are ordered by leaf after the tree is built. The
# SRAM clock rule keeps every SRAM clock buffer off a net that leads to port
# registers, so the chains are ordered first and their heads are known when
# the SRAM clock pins are hung. Ordered after, a chain head landed behind the
# write gate of replica 0's way 0, on the net that four SRAM clock buffers
# hang on.
set scan_chains_first 1
