Setup margin
============

With the don't-use list held in every stage (flow of commit dd827b5), setup closes at SS by
5.7 ps in the flow's own timing after the ECO and by 9.3 ps in OpenSTA on sign-off's extraction.
The 20 worst setup endpoints of the functional mode at SS were read, one path each, with
``checks/worst_paths.tcl`` and ``checks/worst_paths.py`` on the final DEF and sign-off's SPEF of
the record run, and the endpoints near the limit were counted.

Worst paths
-----------

Delays in ps. Cells and wires split the data path after the launch register's clock pin; launch
and capture are the clock arrivals at the two registers, late and early as the check takes them.

====  =====  ===========  ============  =====  =====  =====  ======  =======
Rank  Slack  From         To            Depth  Cells  Wires  Launch  Capture
====  =====  ===========  ============  =====  =====  =====  ======  =======
1     9.3    lanes        minsearch     32     567.4  14.9   258.3   217.2
2     10.1   qr           qr            20     599.8  3.4    262.7   222.8
3     10.2   expand       expand        14     562.8  1.5    255.3   217.3
4     10.6   qr           qr            20     599.2  3.4    262.7   222.8
5     10.8   lanes        lanes         21     600.2  2.7    261.8   220.5
6     10.9   lanes        lanes         23     601.4  2.8    266.1   225.2
7     11.0   lanes        lanes         24     609.3  5.0    261.3   224.8
8     11.1   rotate       rotate        23     582.1  3.5    259.1   220.6
9     11.2   lanes        lanes         17     566.8  4.8    265.9   217.3
10    11.5   lanes        lanes         21     599.2  2.7    261.8   221.0
11    11.5   lanes        lanes         21     589.0  2.1    258.4   221.1
12    12.2   lanes        lanes         21     590.7  2.1    258.4   221.0
13    12.2   expand       lanes         20     540.5  2.8    262.1   219.5
14    12.2   lanes        lanes         22     588.8  2.1    264.9   223.0
15    12.6   rotate       rotate        28     589.6  4.3    258.8   219.7
16    12.7   rotate       rotate        23     591.2  3.7    259.1   221.0
17    12.8   qr           qr            25     602.6  4.2    264.5   222.6
18    12.9   qr           qr            19     602.6  3.1    264.8   224.0
19    13.0   qr           qr            18     608.8  3.2    263.7   222.5
20    13.2   lanes        lanes         16     608.4  3.4    262.5   223.8
====  =====  ===========  ============  =====  =====  =====  ======  =======

Endpoints under 20 ps of slack: 243 (lanes 95, qr 61, rotate 44, expand 18, minsearch 18,
backsub 6, ingest 1). Under 30 ps: 960, of which lanes 367, qr 233, rotate 148 and expand 106.

What limits them
----------------

- Logic depth. Every path is 14 to 32 cells deep with 540 to 610 ps in cells, against 1.5 to
  15 ps in wires. The stages are adder and multiplier trees of the lanes, qr's row MAC, rotate's
  products and expand's point order, placed within their own unit.
- The derates on the clock. Launch arrives 255 to 266 ps late and capture 217 to 225 ps early.
  Common-path pessimism removal gives back 9 to 36 ps of the 38 to 44 ps between them, so 8 to
  29 ps of each path goes to the 5% late and early derates on the tree's own branches.
- The repair's target. The slack is spread evenly over six units, 9.3 to 13.2 ps across the 20
  paths, which is where the routed repair stops (5 ps margin in its own timing, which reads 3 to
  5 ps worse than OpenSTA, tools/README.rst).

No path is set by a long wire or a place that is far from its unit: qr's worst path now lies
within one row, and the release's qr row-MAC lead (6.4 ps) is gone. A useful-skew change would
have to move one of six units' leaf clocks, and each stage's successor is as close to its own
limit, so no single branch gives time without taking it from the next stage.

Not done
--------

No layout change was made for margin. A higher repair margin after routing would spend more SLVT
cells (28.0% of the 32% allowed) or area, and a shallower insertion would cut the derate's share,
but both change the released layout and were not tried in this run. The RTL is frozen; a deeper
pipeline in the lanes and qr would be the lasting fix and needs a report that asks for it.

Release 1.1
-----------

The same scripts ran on the final DEF of the release run of commit ``ba29f09`` with that run's
sign-off SPEF at SS and the project's functional constraints (``constraints/func.sdc``). Sign-off
reads the worst setup path at 12.4 ps (u_rotate), the flow's own timer 5.8 ps after the ECO.
Delays in ps, as above:

====  =====  ===========  ============  =====  =====  =====  ======  =======
Rank  Slack  From         To            Depth  Cells  Wires  Launch  Capture
====  =====  ===========  ============  =====  =====  =====  ======  =======
1     11.5   chan_tvalid  ingest        11     296.7  52.1   0.0     238.8
2     11.6   chan_tvalid  ingest        11     296.7  52.0   0.0     238.8
3     11.7   chan_tvalid  ingest        11     296.1  52.3   0.0     238.8
4     12.0   chan_tvalid  ingest        11     296.0  52.2   0.0     238.8
5     12.3   chan_tvalid  ingest        11     295.8  52.1   0.0     238.7
6     12.4   rotate       rotate        26     616.4  4.6    270.4   235.3
7     12.5   rotate       rotate        26     615.6  4.8    270.4   235.3
8     13.1   rotate       rotate        24     587.9  4.3    270.4   233.1
9     13.1   rotate       rotate        26     615.5  4.6    270.4   235.4
10    13.2   lanes        lanes         21     595.4  2.7    282.8   238.9
11    13.8   lanes        lanes         24     593.7  2.6    282.8   239.3
12    13.8   lanes        minsearch     32     564.5  13.3   277.4   235.7
13    13.9   lanes        lanes         21     581.4  2.6    279.9   239.4
14    14.0   qr           qr            23     590.1  3.9    275.5   233.6
15    14.3   lanes        lanes         18     598.4  3.0    284.1   242.2
16    14.4   lanes        lanes         20     617.9  2.4    272.0   233.5
17    14.5   rotate       rotate        22     603.7  6.7    270.0   233.3
18    14.6   lanes        lanes         21     581.7  1.8    279.5   239.3
19    15.0   qr           qr            21     604.3  6.8    278.9   236.2
20    15.1   lanes        lanes         24     607.9  2.7    282.8   238.9
====  =====  ===========  ============  =====  =====  =====  ======  =======

Endpoints under 20 ps of slack: 145 (lanes 67, qr 33, rotate 30, expand 6, ingest 5, minsearch 3,
backsub 1), against 243 at release 1.0. Under 30 ps: 855, of which lanes 305, qr 262, rotate 146
and expand 78, against 960.

What the port registers changed: the five worst paths are now chan_tvalid into the enables of
ingest's beat registers (u_ingest.beat_data[187] to [191]), which stand at their chan_tdata pins
along the south edge, so the valid's fan-out crosses some 52 ps of wire inside the cycle where at
1.0 the registers sat together (port_registers.rst). In the project's constraints these paths
read 11.5 ps; sign-off, which times the input from its own driver model, reads them above the
12.4 ps of its worst path. The internal paths keep the character of 1.0: 18 to 32 cells deep,
560 to 620 ps in cells and under 14 ps in wires. Launch now arrives 270 to 284 ps late against 255
to 266 ps at 1.0, because the 1.1 tree is deeper (mean arrival 257.5 ps at SS), and the derate's
share grew with it. The paths were read from this table and the one path report that the script
prints; no path was traced further.
