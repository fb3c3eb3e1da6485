.. ==========================================================================
.. r03_top_place.rst
.. Run record: top level placed with the partition abstract
.. ==========================================================================

===============================
R03 to R05 Top level placement
===============================

The top was placed with an early abstract of the partition (LEF from its
placed database and a Liberty view a corner, each written in a session of
its own), by ``make LEVEL=rfe place``. The die is 208.33 by 333.72 um: the
2x2 partitions with 12.024 um channels, whole M7 pitches apart so that the
mirrored copies line up with one strap grid, and a north strip of 63 um
with the two query buffers facing each other across a 24 um logic channel
in its middle, the result FIFO at its east end and the keep-out at the NE
corner.

.. image:: img/rfe_place.png
   :width: 350

Timing
======

R03 and R04 missed or barely met the -47 ps target, and the paths named
RTL rather than placement::

  R04  read_pointer -> s2_impact (posting ingress)      -80.2 ps
       res_ready -> fifo_level                          -47 to -61 ps
       paths to router credit and select, ingress
       occupancy                                        -5 to -33 ps

The term-weight read went from the ingress at the west end to the query
buffers in the middle of the strip and back in one cycle, and the result
stream's ready reached the FIFO level in the cycle it arrived. The RTL of
commit f208bbf registers the term weight beside the buffers, takes the
result FIFO level from a registered take, and lets the router grant choose
among four streams with each stream's first slot chosen ahead. Posting
latency (7 cycles), the dense phase and the query interval did not change.

Congestion
==========

R04 reported a global route overflow of 79,393 (R03 12,397 markers), nearly all
over the partitions on M3 and M5, where the top has no capacity. The
global router blocks its top routing layer wherever a macro obstructs the
layer just below it, so the partitions' M6 obstruction also took all of
the top's M7 over them: M7 showed 525,000 resources, the same as the
obstructed M6, against about 1,000,000 when free. The probe now routes to
M8 with M8 given no capacity, so that M7 keeps its tracks and nothing goes
above it. Placement is not affected.

The table gives the figures before and after both changes.

===========================  ==============  ==============  ==============
Figure                       R03             R04             R05
===========================  ==============  ==============  ==============
Commit                       <583066b        <583066b        effae07
Worst setup slack            -39.9 ps        -80.2 ps        -2.4 ps
Total negative slack         -229.3 ps       -679.9 ps       -28.3 ps
Placed cells                 46,359          46,823          46,016
Utilization                  52.8%           53.0%           52.5%
M7 resources (probe)         not recorded    525,000         1,013,000
Total overflow               not recorded    79,393          4,144
Markers at the west end      not recorded    0               0
SLVT share                   not counted     10.8%           5.3%
===========================  ==============  ==============  ==============

R05 was run with ``make rfe THREADS=6``. Its remaining worst paths are all
within 2.4 ps of the period (posting ingress to the stage-2 product, the
term-read request to the query buffers, the router grant back into
stage 3). The remaining 4,144 of overflow lies mostly beside the north half
of the vertical channel, where about 5,700 top cells are packed, and in the
middle of the strip. The strip's west end, the requirement of the plan
review, has none. Clock tree, hold and routing were not run.
