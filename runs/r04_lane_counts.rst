=========================================
R04 Testbench at every lane count
=========================================

1. Run
======

The seven runs of the top-level testbench were run on the RTL of commit 8a797fb, built by Verilator at each LANES from
24 to 32 in a copy with the package's lane count changed. The 24, 28 and 32 lane runs read the committed weight images.
The other lane counts read images that the C model's packer wrote for them in the same copy, which reproduces the
committed 24, 28 and 32 lane images byte for byte. Those images are not committed.

2. Result
=========

All 63 runs passed. The workload run printed the following figures, and the table compares them with the tap buffer
of exactly two sweeps that the plan named.

=======  ============  ================  =========================================
LANES    Frame cycles  Latency cycles    Two-sweep tap buffer (frame, latency)
=======  ============  ================  =========================================
24       2,407         2,565             2,579, 2,737
28       2,162         2,320             2,296, 2,454
32       1,817         1,988             1,947, 2,118
=======  ============  ================  =========================================

The bounds at 24 lanes are 2,658 and 2,900 cycles.

3. Diagnosis
============

With a tap buffer of exactly two sweeps, credits return for whole bins while a sweep's taps usually end inside a bin,
so every tap sweep from the third on waited 20 to 27 cycles. The waits cost 172 cycles a frame at 24 lanes and left 79
cycles of margin on the frame bound. A buffer of ``2 * LANES + 16`` taps removes them for 128 more flops. At 30 lanes
the first head sweep could read h8' words before they were written, because the last GRU sweep is short. The head
start now also waits for every recurrent part, which changes nothing at 24, 28 or 32 lanes.
