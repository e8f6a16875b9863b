.. ---------------------------------------------------------------------------
.. port_eco.rst : slew repair of the routed partition, first attempt
.. ---------------------------------------------------------------------------

==============================================
Slew repair of the routed partition, attempt
==============================================

1. Run
======

The sign-off run of run I failed its electrical check on 30 scan-enable
pins in ``u_ingress`` (worst 353 ps against the library's 320 ps, at every
corner and in both modes) and its slack check by 2.3 ps on the path from
``rst_n`` to ``ing_ready``. A scripted ECO stage was tried on the routed
database: extraction with the platform's via resistances, loads of every
net with a load slew over 290 ps split over BUFx12f buffers by place,
``repair_design`` and ``repair_timing`` with small margins, then incremental
global routing, removal of the wires of every changed net and detailed
routing.

2. Result
=========

The slews come from wire resistance, not from the driver. The worst net
(``net405``) has 87 loads on about 20 um of M2 behind a BUFx16f whose output
slew is 114 ps, and the resizer, which judges slew on its own wire
estimates, found only two violations there. The split found both nets
(``net405``, 353 ps, four buffers; ``net484``, 305 ps, three buffers).

Detailed routing after the edit did not work. The incremental global router
printed nothing, and the first pass of the detailed router reported 367,879
violations at 30%, so the routed database holds no global routes for it to
keep::

  eco: 118 nets to route again
      Completing 30% with 367879 violations.

The run was stopped, and the stage was taken out of the flow.

3. Next
=======

The cure belongs before routing: a fanout limit on the scan-enable nets, so
that placement repair builds them as trees of short nets. An ECO on a routed
database needs the global routes saved with it, or all wires destroyed and
routed again from kept guides.
