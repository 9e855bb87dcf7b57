Tile port buffer change
=======================

The second full sign-off run of the tile found one port, ``far_cancel[0]``,
that met logic without a buffer, although the resize stage had put a buffer on
every port. Setup repair at global routing had rebuffered the port's net, and
the port then drove four buffers and four gates::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: far_cancel[0]
   far_cancel[0]  ( rebuffer506 A ) ( rebuffer510 A ) ( rebuffer511 A ) ( rebuffer512 A ) ( _29156_ B1 ) ...

The eco stage now runs ``flow/sched_tile/eco.tcl`` on the routed tile. It lists
every port that meets a cell other than a buffer or an inverter, puts a
``BUFx3`` between the port and its cells, legalizes the new cell and routes the
changed nets again. The layout of commit "Put a buffer back on every tile port"
was built in a separate checkout with ``make sched_tile-final sched_tile-gds``
and judged with ``signoff run signoff/sched_tile.toml --only
electrical,slack,placement,routing,lvs,drc -j 4``::

   flow: 1 ports without a buffer of their own: {far_cancel[0]}
   flow: router violations 0
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL sched_tile (not signed off): 6 passed

The search was also run once on the layout of the first routed run, before
the resize stage buffered the ports, as a bad case. It listed 21 ports, among
them the five that sign-off had printed by name for that layout (``bus_tag[5]``,
``cpl_tag[6]``, ``cpl_valid[0]``, ``cpl_valid[2]``, ``far_cancel[3]``), against 20
in sign-off's count. That layout was not judged again.

============================  ==============  =============
Figure                        Before change   After change
============================  ==============  =============
ports without a buffer        1               0
setup slack, slow (sign-off)  +42.5 ps        +42.5 ps
hold slack, fast (sign-off)   +6.4 ps         +6.4 ps
router violations             0               0
============================  ==============  =============

The other checks were not run again on the changed layout: the change adds one
buffer on a port whose paths are far from critical, and the flow's own final
timing was the same to the tenth of a picosecond.
