Congestion by layer at the transmit column
==========================================

The placed congestion map of the first layout was hottest where the
transmit column crosses the table fan-out east of the accumulator RAM. The
global router reported no overflow, so its own report is empty, and the
demand by layer was read from its guides instead (``make
congestion-layers``): each guide counts its length along its layer's
direction inside a box, set against the box's raw tracks. Guides span whole
routing cells, so the figures overstate the wire and compare layers and
places rather than give the router's own usage.

First routed layout (signoff_first), box x 150 to 215 um, y 20 to 120 um,
against the whole core:

====== =========== =============== ===============
layer  direction   transmit box    whole core
====== =========== =============== ===============
M2     horizontal  65.7%           44.0%
M3     vertical    62.4%           36.8%
M4     horizontal  35.5%           18.4%
M5     vertical    44.9%           14.1%
M6     horizontal  14.1%           6.8%
M7     vertical    17.1%           3.9%
====== =========== =============== ===============

Of M4 to M7, M5 stands out: three times the core's demand and the highest
in the box, because the 264 vertical bus wires and the table fan-out both
take it, while M7 above it carries a sixth of its tracks. The picture
(``make congestion-image``, generated from the flow's final report) shows
the same column:

.. image:: ../doc/images/grt_congestion_first.png

Closing run
-----------

The closing run (commit 77cc5a9) global-routed with no overflow, and the
router's own totals were 43.5% on M2, 41.3% on M3, 25.5% on M4, 16.3% on M5,
9.4% on M6 and 1.8% on M7. Its guides, in the same box:

====== =========== =============== =============== ===============
layer  direction   first layout    closing run     closing, core
====== =========== =============== =============== ===============
M2     horizontal  65.7%           67.0%           44.6%
M3     vertical    62.4%           60.4%           36.2%
M4     horizontal  35.5%           35.7%           18.4%
M5     vertical    44.9%           33.5%           11.3%
M6     horizontal  14.1%           13.9%           6.8%
M7     vertical    17.1%           2.9%            1.2%
====== =========== =============== =============== ===============

With three repeaters a bit, the bus runs in quarters of about 33 um, which
the router now takes on M5 and below, and M7 in the box fell from 17.1% to
2.9%. M5 fell by a quarter but still stands out at three times the core's
demand. No overflow was left to cure, so neither the column nor the bus's
layers were moved in this session; a layer range of M6 and M7 for the bus
would move its 264 wires off M5, at the cost of a via stack at each
repeater.

In run 19 (runs/, cts_port_registers), with the port-register step and the
24-load fanout limit, the same box read M4 35.3%, M5 35.3%, M6 15.1% and M7
3.5%, against 17.7%, 11.6%, 6.5% and 1.2% over the core, with no overflow.

The global-route congestion picture of run 22's base flow (runs/,
eco_routed), whose flow stages before the routed repair are run 19's
(``make congestion-image``):

.. image:: ../doc/images/grt_congestion.png
