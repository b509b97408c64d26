SRAM clocks off the port branches
=================================

Run clock-2 built release 3.0's RTL through the timing ECO at 666.7 ps and
four threads with three clock stages, on the same floorplan and placement
stage, and ran sign-off's clocks check alone (``--only clocks``) on each.
The port skew window at 1.5 GHz is 5% of the period, 33.3 ps, and the aim
was 20 ps.

Cause
-----

Run clock-1 traced release 2.0's port skew to the write gate's net of
replica 4's split way. The clock stage hangs each SRAM's clock buffer on its
write gate's input net after the tree is built, and the split way's two
banks have their clock pins 118 um from the gate on this floorplan. That net
leads to 5,217 registers, 827 of them port registers, and its long SRAM
wires make all of them late.

Two rules were added, one at a time. First, an SRAM clock pin more than
40 um from its write gate gets a buffer of its own beside the gate (only the
split way's two banks on this floorplan). Second, an SRAM clock pin whose
gate's net leads to a port register gets the same buffer, which adds it to
the four SRAMs of replica 0's way 1 and replica 1's way 0, whose gate nets
lead to 5 and 16 lane request registers. The clock check now fails where an
SRAM clock pin is not clocked or where its buffer hangs on a net that leads
to a port register, and a bad case that hangs the split way's bank 0 buffer
back on its gate's net fails it.

Results
-------

=========================================  ====================  ====================  ====================
Figure                                     Release 2.x stage     Distance rule         Both rules (kept)
=========================================  ====================  ====================  ====================
Port skew, sign-off, SS / TT / FF          23.5 / 18.3 / 15.6    16.0 / 12.5 / 10.5    15.8 / 11.9 / 12.3
Clock skew, sign-off                       47.1 ps               41.7 ps               38.7 ps
Clock slew at TT, sign-off (limit 60)      26.6 ps               26.4 ps               27.9 ps
Own clock check spread, SS / FF            50.2 / 34.5 ps        37.0 / 28.4 ps        36.1 / 28.6 ps
Hold cells                                 7,027                 6,767                 6,877
Setup at SS / hold at FF, flow             +44.9 / +10.5 ps      +45.3 / +13.1 ps      +51.6 / +12.5 ps
Placed cells                               59,951                59,528                59,341
=========================================  ====================  ====================  ====================

Port skew is now set by early registers rather than the request registers
(sign-off at SS: ``u_engine.cpl_data[7]``, 15.8 ps before the mean). The
second rule clocks four SRAMs one buffer later, and the hold cells on their
write data rose from about 50 to about 260, which leaves the total 85 over
release 1.1's 6,792. The other classes move by about 150 cells from run to
run, and the largest class is the input ports (about 3,280), whose minimum
delay of 0 counts from the mean arrival.

Two trials were not kept. The SRAM clocks on a copy of the gate net's driver
gave 20.2 ps of port skew, since the copy loads the net above it, which
leads to 9,059 registers. The SRAM's only buffer moved beside the gate gave
11.2 ps and 6,690 hold cells, but slowed the clock edge at those SRAMs' pins
from 63 to 84 ps at SS, which sign-off does not judge at macro pins and the
SRAM's tables ignore, so it was left out.

Each variant is one run, and routing alone moved one tree stage by 8 ps and
setup by about 6 ps between builds. A whole sign-off, the 1.35 GHz
configuration and the other own checks were not run on these layouts.
