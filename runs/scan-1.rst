Two ring scan chains
====================

Run scan-1 rebuilt release 3.0's RTL through the timing ECO at 666.7 ps and
four threads, once with the scan split of release 2.x (chains 0 to 14 on
``clk``, chain 15 on ``ring_clk``) and once with chains 0 to 13 on ``clk``
and chains 14 and 15 on ``ring_clk``.

Cause
-----

A chain must end on a register that is known once its reset has acted, since
``scan_out`` shows that register in functional operation. Stitching took the
reset from synthesis's register names (``$_SDFF_``), and synthesis folds most
synchronous resets into the data logic, so only two of the 1,642
``ring_clk`` registers carried the name and one of them settles. The ring
domain therefore had one chain of 1,642 flops against about 900 in each
``clk`` chain. Stitching now holds both resets low in the timer's logic
simulation for three clock edges and takes a register as known when its data
input is constant by then. It finds 1,155 known ``ring_clk`` registers, 446
of which can end a chain, and never ends a chain on a register that drives an
output port.

Results
-------

================================  ==================  ==================
Figure (flow)                     15 + 1 chains       14 + 2 chains
================================  ==================  ==================
``clk`` chains                    896 to 899 flops    961 to 964 flops
``ring_clk`` chains               1,642 flops         821 flops each
Shift cycles a pattern            1,642               964
Setup at SS, after the ECO        +44.9 ps            +15.6 ps
Hold at FF, after the ECO         +10.5 ps            +12.0 ps
Hold cells                        7,027               7,250
================================  ==================  ==================

The setup loss is on a stash search path, which holds no scan cell. A build
with the new chain ends and the old split fell to +21.4 ps, so the loss comes
from the changed placement, not from the chains. ``check-scan``,
``check-reset``, ``check-reset-synth``, ``check-reset-layout``,
``check-floorplan`` and their bad cases passed. With ``scan_out[15]`` pointed
at a register without reset, in a copy not kept, the power-up check failed on
``scan_out[15:14]`` as it must. Sign-off was not run on this layout.
