Hold cells by class
===================

``make report-hold-cells`` counts every hold cell (HB cells) of a layout once,
by the endpoint class of the loads it delays and by whether the launching and
capturing registers share a clock leaf. "Other" launches come through logic,
so their leaves are not compared. These runs used it to find the large
classes and to judge each fix.

==========================  =============  ==============  ===============  ==============
Class                       signoff-5      request gate    signoff-6        SRAM clock one
                            layout         removed         layout           level earlier
==========================  =============  ==============  ===============  ==============
Flop data, from a port      3,303          2,449           2,953            2,851
Flop data, across leaves    2,287          495             622              1,110
Flop data, through logic    725            1,267           1,120            1,485
SRAM write data             878            1,005           1,065            250
Scan links across leaves    814            833             847              957
Other                       169            892             185              390
All (area)                  8,176          6,941           6,792            7,043
                            (551.5 um2)    (461.4 um2)     (456.6 um2)      (519.4 um2)
Setup at SS after the ECO   +50.0 ps       +31.8 ps        +39.6 ps         +23.6 ps
==========================  =============  ==============  ===============  ==============

Inputs. The minimum input delay is 0 from the mean clock arrival, which the
limits set, and the capturing registers sit at or after that arrival, so
every input bit needs 20 to 30 ps of delay at FF: about three hold cells. On
the signoff-5 layout 2,830 of them were on ``lane_req_data``, 421 on
``mnt_cmd_data`` and 47 on ``ring_in_data``. The count grew on the signoff-6
layout because the flow then read the budgets from the right reference
register (run signoff-6) and saw the full need.

Request register to stage1. On the signoff-5 layout 1,489 cells sat on this
one link, because the request register had a clock gate whose own tree
clocked it apart from stage1. Without the gate (commit ed4af61) the link has
78, and links across leaves fell from 2,287 to 495.

SRAM write data. Each SRAM clock hangs on the input net of the gate of its
128 write data registers. A trial that hung it one tree level earlier, with
every other setting the same, cut this class to 250. The total rose to 7,043
and setup at SS fell by 16 ps, with links across leaves and through logic
up by 488 and 365 cells, which we did not trace further, so the trial was
not kept.

Scan links. The chains are reordered by clock leaf once the tree is built
(run signoff-4), which leaves about 1,200 links across leaves and some 850
hold cells on them.
