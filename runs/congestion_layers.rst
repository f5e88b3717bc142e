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

The closing run's figures and picture follow below once it has routed.
Moving the bus to M7 (a layer range for the transmit nets) was not tried in
this session.
