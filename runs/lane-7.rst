=====================================================
lane-7: the lane rebuilt on the present flow
=====================================================

The lane of run lane-5 was built with the routing stage from before commit
c90d676, so the committed flow no longer rebuilt it. A run lane-6 was started
from the scan netlist and was lost with its machine before it ended. Run
lane-7 builds the lane from synthesis with the flow of commit e5a54de: the
flow reads the sequential libraries with the clock gates' test condition
taken off (commit fb19907) and repairs each routed mode in a session of its
own (commit c694d74).

Flow
----

::

   cpr_lane final: 28207 cells, cell area 3497.7 um2, taps 26.4 um2, macros 1556.1 um2,
                   core 9468.8 um2, utilization 53.7%
   timing cts_repair: setup WNS 2.8 TNS 0.0 (slow), hold WNS -3.1 TNS -5.5 (fast)
   route: global routing overflow 0, wire length 199051 um
   timing global_route_repair: setup WNS 4.7 TNS 0.0 (slow), hold WNS 6.2 TNS 0.0 (fast)
   route: detailed routing left 0 violations and 0 antenna violations
   timing eco_func_start: setup WNS 10.9 TNS 0.0 (slow), hold WNS 2.9 TNS 0.0 (fast)

The first ECO of this run repaired under its margins (setup 5 ps, hold
12 ps in func) although no mode missed: six cells changed, the stage took up
every signal wire and routed the lane again, and func fell from +10.9 ps of
setup to -31.3 ps (final stage: setup WNS -31.3 TNS -56.8 ps). Commit e5a54de
repairs a mode only where it misses; the four modes then met at their start,
nothing changed, and the lane kept its routing:

::

   eco: func, 0 slew and capacitance misses with the test controls released
   eco: func, setup met, left, hold met, left
   eco: nothing to repair, routing kept
   timing final: setup WNS 10.9 TNS 0.0 (slow), hold WNS 2.9 TNS 0.0 (fast)

Its timing views (LEF, and Liberty at the slow, typical and fast corners,
each in a session of its own) were written from this database.

Sign-off
--------

``signoff run signoff/cpr_lane.toml -j 6 --record`` on this lane, at commit
cc60e6c with the lane's inputs of e5a54de, gave::

   SIGNOFF PASS cpr_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: setup slack +10.5 ps (SS), hold
slack +4.2 ps (FF), clock skew 48.4 ps, port skew 36.5 ps, static IR drop
0.387%, workload power 20.53 mW, 25,526 synthesized cells, cell area
3,497.7 um2 on a core of 9,468.8 um2 (die 9,999.3 um2).
