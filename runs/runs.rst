===============
Jaleo-NR runs
===============

Every run that decided something has a record in this folder. The runs are given in the following table. Slack is
setup slack in the functional mode at the slow corner, with estimated parasitics before routing.

====  =========  ===================  =====  ============  ============  =====  ========  =====  ==============
Run   Commit     Stage reached        LANES  WNS (ps)      TNS (ps)      Hold   Overflow  DRC    Core area
====  =========  ===================  =====  ============  ============  =====  ========  =====  ==============
R01   1bf3e81    Synthesis            32     not timed     not timed     n/a    n/a       n/a    n/a
R02   1bf3e81    Detailed placement   32     -61.6         -483.1        n/a    n/a       n/a    61,941 um2
R03   7753f6d    Global placement     24     +22.4         0.0           n/a    n/a       n/a    60,851 um2
R04   8a797fb    RTL testbench        24-32  n/a           n/a           n/a    n/a       n/a    n/a
R05   b026ef3    GDS                  24     -45.4         -157.4        -0.3   0         0      60,816 um2
====  =========  ===================  =====  ============  ============  =====  ========  =====  ==============

R05 is timed by the flow's final report with extracted parasitics (hold at the fast corner). Its DRC count is the
detailed router's marker count, and the whole sign-off run is still to come.
