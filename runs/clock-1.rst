Late half of the clock tree
===========================

Run clock-1 traced why release 2.0's port skew rose to 34.4 ps (release-4,
against 18.9 ps in release 1.1) and why it has 1,067 more hold cells. It
reran the flow's place, clock, route and timing ECO stages from release
2.0's floorplan database, with copies of the committed stage scripts at four
threads, about 1 min 40 s a run. The unchanged rerun gave release-4's routed
DEF byte for byte (sha256 81fa112a...), and the same runner on release 1.0's
floorplan with commit d152747's scripts gave release 1.0's DEF byte for
byte, so each trial differs from its release only by the change named.
Figures are the flow's extraction, with each register's arrival midway
between early and late and no derate. There the latest port register reads
30.8 ps after the mean, where sign-off read 34.4 ps.

Cause
-----

The latest port register is lane 1's ``request[144]``, bit 12 of the tag.
The tag passes nine registers with no logic between them, so wire length
gives these registers no place of their own. The wire-length placement left
it at x = 89.4 um, at the north end of replica 0's way 1 channel, and the
timed placement moved it 8 um (89.9 um). Release 1.0's timed placement had
moved it 40 um west (48.3 um). Spares, tree, routing and ECO did not move it.

Its clock path has seven buffers, like 156 of its lane's 160 request
registers, so its branch is late rather than deep. The tree builder put
7,066 of the 14,074 ``clk`` registers, all lanes' request registers and 894
of the stash's, below one level-2 buffer (``clkbuf_leaf_0``) whose net also
clocks the write gate of replica 4's way 1. After the tree is built, the
clock stage hangs each SRAM's clock buffer on its write gate's input net.
The two banks of that split way have their clock pins 91 and 121 um from the
gate, where the other 18 SRAMs lie 10 to 30 um from theirs. With those wires
the net is 290 um and 44.8 fF, and the 7,066 registers get the clock 26.2 ps
later at SS and 15.5 ps later at FF than the rest. ``request[144]``'s leaf
hangs from a buffer in the next channel west and adds 12 to 15 ps:

::

  clkbuf_0 29.6 > clkbuf_1_0__f 76.1 > clkbuf_leaf_0 130.4 > clkbuf_leaf_1 201.2 >
  clkbuf_4_2_0 248.5 > clkbuf_5_19__f 294.0 > clkbuf_leaf_195 343.7 > CLK 344.6 ps (mean 313.8)

In release 1.1 the same two wires delayed 4,072 registers by 21.2 ps at SS,
with few request registers among them.

The hold cells follow. 5,104 of release 2.0's hold cells delay data into the
late half, against 2,481 in release 1.1, and 1,977 of them came from the route
stage, against 494. The clock stage's placement estimates put the gap at
12.7 ps at FF, so its repair saw less of it than the route stage's did.

Trials
------

=================================================  =========  ============  =====  ========  =======
Trial (release 2.0 unless named)                   Port skew  Spread SS/FF  Hold   Setup SS  Hold FF
                                                   SS         (ps)          cells  (ps)      (ps)
=================================================  =========  ============  =====  ========  =======
as built (release-4)                               30.8       56.9 / 42.6   7,859  +49.0     +13.3
split way's SRAM clock buffers behind a buffer     13.2       27.8 / 25.6   6,494  +60.7     +13.3
of their own at the write gate
every SRAM clock buffer behind such a buffer       15.6       32.4 / 25.5   7,324  +47.5     +13.8
lane port registers moved to their pins            26.7       47.7 / 36.2   7,155  +39.0     +13.7
port registers moved and split-way buffer          13.2       29.9 / 23.2   7,918  +45.7     +12.2
no spare cells                                     13.8       57.4 / 46.9   7,548  +58.7     +13.0
timing ECO margin 10 ps in place of 45             30.8       56.8 / 42.6   7,167  +44.8     +10.0
release 1.0 as built                               20.0       42.1 / 27.1   6,792  +39.6     +10.8
release 1.0 and split-way buffer                   9.8        26.3 / 17.2   6,803  +50.0     +13.4
=================================================  =========  ============  =====  ========  =======

Setup moves by about 10 ps between trials with any change of placement or
tree, as run spares-1 saw, so only skew, spread and hold cells are read as
effects. The no-spares trial has lower port skew only because its placement
differs; its late half stayed (spread 57.4 ps). The ECO margin accounts for
at most about 150 hold cells.

Fix planned for the next base: an SRAM whose clock pin lies more than 40 um
from its write gate gets its clock buffer behind a buffer of its own beside
the gate, so that the long wire leaves the tree's net. On this floorplan that
is only the split way. Release 2.0 and 2.1 keep their layout.

Not run on the trials: sign-off, the floorplan check, scan shift,
equivalence and the other own checks. Sign-off's port skew after the fix is
therefore not measured.
