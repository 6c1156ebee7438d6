Outlines re-fitted to the recovered netlist
===========================================

The candidate at ``51edb5b`` recovered cells at release 1.0's outlines,
and ``make measure`` on its clean build failed the specification's
utilization::

  utilization/rau_lane: 52.7% (cells 6479.5 um2, core 16965.5 um2, macros 4668.3 um2)
  utilization/rau_lane: below 54.0%
  utilization/rau_prefix: 49.4% (cells 1474.6 um2, core 14221.2 um2, macros 11235.8 um2)
  utilization/rau_prefix: below 50.0%

Cells recovered at an unchanged outline give the chip no area back, and
adding cells to restore the figure is not allowed. The outlines were sized
again by the rule of the plan's floorplan section, from the routed cell
area of the clean build at ``51edb5b``:

* lane: width kept (core 160.704 um, from the top's 3:1 outline and the
  mirrored lanes' pin tracks); 6,480 / 0.545 + 4,668 = 16,557 um2 of core,
  103.03 um, rounded up to 382 rows (103.14 um); die 161.784 x 104.22 um.
* prefix partition, revision A: height kept (the top's north band);
  width at 50.5%, half a point over the specification, since the repairs'
  area moves by up to 4% between widths a few sites apart.
* prefix partition, revision B: height 86.94 um, revision A's less the
  north strip; width under the specification's 56%.
* top: the same south channel, lane row, middle channel and fill strip,
  so 2.43 um lower (227.34 um); revision B's north strip is the least
  number of rows that reaches 4% of that height, 34 rows or 9.18 um
  (4.04%).

The prefix partition's width was set twice. On the first width (150.012
um, from 1,475 um2 at 50.5%) the partition recovered power at global route
(run record "Power by group and clock gate duty", release 1.1), which took
its cells from 1,466 to 1,440 um2, and its utilization fell to 49.3% at
global route. The width was sized again from 1,440 um2 at 50.5%: 2,745
sites, 148.23 um of core, die 149.31 um. Revision B's cells came to 1,502
um2 on the same run, 53.9% at its width of 164.376 um.

Pins keep their edge and their order on every edge. The pin scripts place
them from the new outlines as before, so their coordinates changed; revision
B's west, south and east pins still sit at revision A's coordinates, and
its north pins keep their order (``make measure REVISION=b``: 1,976 pins
compared, 268 north pins in order, 0 problems, clean build at ``1f4fe43``).
The die areas lie inside the locked outline goals, which are ceilings at
release 1.0's outlines.

Result
------

Final stage of each level, flow figures (``runs/table.csv``) and
``make measure``, clean builds at ``a7d121c`` (release 1.0), ``51edb5b``
(candidate) and ``1f4fe43`` (release 1.1):

===============  ===================  ===================  ===================
figure           a7d121c              51edb5b              1f4fe43
===============  ===================  ===================  ===================
lane outline     161.784 x 106.65     161.784 x 106.65     161.784 x 104.22
lane cells       6,646.4 um2          6,479.5 um2          6,517.4 um2
lane use         54.0%                52.7%                54.7%
prefix A         150.714 x 96.12      150.714 x 96.12      149.31 x 96.12
prefix A cells   1,494.6 um2          1,474.6 um2          1,440.6 um2
prefix A use     50.1%                49.4%                50.5%
prefix B         166.104 x 86.67      166.104 x 86.67      164.376 x 86.94
prefix B cells   1,524.6 um2          1,476.1 um2          1,501.9 um2
prefix B use     52.8%                51.1%                53.9%
top A            699.03 x 229.77      699.03 x 229.77      699.03 x 227.34
top B            699.03 x 220.32      699.03 x 220.32      699.03 x 218.16
===============  ===================  ===================  ===================

The lane's cells include the sum unit's clock gates and first-beat
register (run record "Lane sum unit behind clock gates of its own"). Every
partition routed with no router violation; the global route of revision
B's prefix partition left 11 overflowed gcell edges, which detailed routing
cleared (17 before its repair). Channels stay within 12 um (widest 11.88
um, lanes to the south edge).
