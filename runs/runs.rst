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
R06   b026ef3    Sign-off of R05      24     -45.4         -157.4        -114   n/a       135    60,816 um2
R07   db95b69    Global route         24     +0.019        0.0           -25.5  n/a       n/a    60,851 um2
R09   ba481fe    Sign-off             24     +5.2          0.0           -9.6   0         0      60,921 um2
R10   ba481fe    ECO, stopped         24     +5.2 (start)  0.0           -12.6  n/a       n/a    60,921 um2
R11   24626f4    ECO, stopped         24     +5.2 (start)  0.0           +5.2   n/a       n/a    60,921 um2
R12   ba481fe    Clock tree probes    24     n/a           n/a           n/a    n/a       n/a    60,921 um2
R13   5dff353    GDS, ECO failed      24     +2.2          0.0           -20.3  0         0      60,921 um2
R14   4e47cd6    Detailed route       24     -0.16         n/a           +5.9   0         n/a    60,921 um2
R15   101c9cb    Sign-off, ECO        24     +4.2          0.0           +2.6   0         0      60,921 um2
R16   f5e8f25    Sign-off, ECO        24     +25.0         0.0           +6.4   0         0      60,921 um2
R17   1ed244f    make signoff         24     +25.0         0.0           +6.4   0         0      60,921 um2
R18   005768d    Tree stage, stopped  24     n/a           n/a           n/a    n/a       n/a    60,921 um2
R19   bcbac41    make signoff         24     +3.5          0.0           +5.5   0         0      60,921 um2
R20   902a076    make signoff         24     +3.5          0.0           +5.5   0         0      60,921 um2
R21   526e5df    make signoff         24     +3.9          0.0           +5.3   0         0      60,921 um2
R22   f76d659    Sign-off, ECO        24     +27.5         0.0           +10.5  0         0      60,921 um2
R23   288f939    make signoff         24     +26.6         0.0           +3.2   0         0      60,921 um2
====  =========  ===================  =====  ============  ============  =====  ========  =====  ==============

R05 is timed by the flow's final report with extracted parasitics (hold at the fast corner), and its DRC count is
the detailed router's marker count. R06 is the whole sign-off run on the layout of R05: its slack is sign-off's
(hold is the worst of hold and removal in both modes), and its DRC count is the deck's markers in rules that stock
blocks keep. R07 was stopped in global routing, and its figures are the flow's after repair there. R09 is the frozen
RTL through ``make signoff``, timed by sign-off. Its overflow is global routing's and its DRC count sign-off's.
R10 is the ECO on R09, stopped in its detailed route, with the start figures of its own session.
R11 is the reworked ECO stage on R09, stopped in its detailed route, with the figures of its own session after repair.
R12 timed clock tree variants on R09's placement and has no slack of its own. R13 is timed by the flow's final report
(hold at the slow corner, one endpoint); its sign-off run was lost with the machine before it ended. R14 repeated R13
and was stopped in its detailed route; its figures are the flow's after repair at global route.
R15 was the run of release 1.0, timed by sign-off on its ECO variant (flow at 144f476, ECO stage at 101c9cb).
R16 is the run of release 1.1, timed by sign-off on its ECO variant (flow at 9249d31 from a fresh clone, ECO stage at
f5e8f25); its base variant reads setup +25.0 ps and hold -1.1 ps at sign-off.
R17 is one ``make signoff`` at 1ed244f from a fresh clone to its end, timed by sign-off on its ECO variant; it
repeated R16's databases to the checksum.
R18 was stopped after its tree stage. R19 and R20 are one ``make signoff`` each from a fresh clone, timed by sign-off
on the ECO variant; R20 repeated R19 with equal figures after the machine was replaced, and its release check failed
on the planted SLVT fault at the spare cells (run record R19, sections 11 and 12). R21 is one ``make signoff`` from
a fresh clone, timed by sign-off on its ECO variant; its own checks failed on the scan shift simulation's compile
(run record R21). R22's ``make signoff`` stopped in its ECO stage for lack of memory; the ECO stage and the later steps
were run by hand, and it is timed by sign-off on its ECO variant (run record R22).
R23 is one ``make signoff`` from a fresh clone with the weight window change, timed by sign-off on its ECO variant;
its sign-off run failed only on the record, which the RTL change moved, and was made again with ``--record`` (run
record R23), the run of release 1.2.
