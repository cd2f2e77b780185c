=========================================
R10 ECO on the routed R09
=========================================

1. Run
======

``make eco FLOW_WORK=build/flow9 FLOW_CORES=10`` started from R09's filled database with sign-off's parasitics of
R09, after the stage was changed to load the flow's own SDC (record R09, section 4). It was stopped in the third pass
of its detailed route, 75 minutes in, to keep to the session's landing time. No database, GDS or sign-off run came
out of it.

2. Result
=========

The session read the start as sign-off's parasitics give it, with the flow's SDC, and repaired as follows.

::

   [INFO FLW-0601] start     slow  setup WNS      5.2 ps  TNS        0.0 ps  hold WNS    -19.2 ps  TNS      -69.3 ps
   [INFO FLW-0601] start     fast  setup WNS    207.7 ps  TNS        0.0 ps  hold WNS    -12.6 ps  TNS      -23.1 ps
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 65 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0602] 500 cells added, resized or moved, 824 nets to reroute

The incremental detailed route took the whole die again: its first pass left 2,793 markers in 25 minutes at 38 GB,
and its second 1,203.

3. Diagnosis
============

The flow's SDC holds scan_en and test_mode free and asks for 10 ps of hold margin, so the session saw 65 hold
endpoints where sign-off saw 2. Its slew repair found 2 nets where sign-off finds 21 pins over, so the slew limit
that the timer applies there is not the one that sign-off applies, and the stage does not yet repair what sign-off
reports. About 450 cells were moved or resized around 50 new buffers, and rerouting their 824 nets cost a
full detailed route (about an hour on 10 threads). A next round should keep unchanged cells fixed around the
detailed placement, as the flow's ECO notes advise, and repair slew against sign-off's limit.
