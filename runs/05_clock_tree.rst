Clock tree plan against flow run 14
===================================

Flow run 14 built both clock trees with the tree builder's defaults. Its
core tree had 1,205 cells of nine sizes from BUFx2 to BUFx24 in LVT, a path
depth of six to nine, and the builder reported 221 to 296 ps of latency at SS
over the sinks (75 ps of spread). The macro clock pins were the extremes:
190 to 301 ps at SS on the routed layout. With no bound on skew the builder
may also spend skew on setup, so the skew at the ports and the macro gates
was not designed. The plan in the specification's clocking section sets the
root, tree and leaf cells, clusters of 24 sinks within 12 um, a 25 ps skew
bound, no useful skew, and the clock wire layers by name.

Four trials were run from flow run 14's placed database (the CI rebuild of
commit 5427f66, whose placed and routed DEFs equal run 14's) through the
clock tree and global route stages, eight threads each. T1 is the plan with
LVT tree cells, T2 the same with clusters of 32 within 16 um, T3 the plan with
SLVT tree cells, and T4 the SLVT plan with clusters of 16 within 10 um.
Arrivals are the latest rising arrival at SS and the earliest at FF, listed
for every sink by the clock sink report (placement parasitics after the tree,
global routes after global route).

.. list-table:: After the clock tree stage
   :header-rows: 1

   * - Run
     - Tree cells
     - Flop arrival SS, p5 to p95
     - Macro clock pins SS
     - Setup
     - Hold buffers
   * - run 14
     - 1,205
     - 285.1 to 295.9
     - 232.2 to 311.1
     - +19.4
     - 8,667
   * - T1 (LVT)
     - 1,377
     - 284.9 to 289.5
     - 278.9 to 291.6
     - +20.4
     - 8,512
   * - T2 (32 sinks)
     - 996
     - 319.0 to 324.8
     - 313.7 to 325.7
     - +18.2
     - 8,902
   * - T3 (SLVT)
     - 1,329
     - 239.0 to 249.4
     - 234.5 to 248.4
     - +19.5
     - 7,748
   * - T4 (16 sinks)
     - 1,752
     - 225.8 to 235.3
     - 222.9 to 242.2
     - +19.8
     - 7,699

.. list-table:: After global route
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Hold buffers, both stages
     - Instances
   * - run 14
     - +9.5
     - +6.9
     - 11,351
     - 123,359
   * - T1 (LVT)
     - +10.8
     - +7.1
     - 10,680
     - 122,919
   * - T2 (32 sinks)
     - +6.7
     - +7.0
     - 11,890
     - 123,248
   * - T3 (SLVT)
     - +14.8
     - +7.0
     - 10,250
     - 121,939
   * - T4 (16 sinks)
     - +9.2
     - +7.3
     - 10,611
     - 122,286

Tree cells count the core clock's buffers only (the ring tree has 23 to 37).
Hold buffers are summed from the stage logs.

T3 is kept. The skew bound put the macro pins among the flops, where run 14
clocked some macros 55 ps early and others 15 ps late, and SLVT tree cells
cut the insertion delay by 45 ps. Less latency means less derate on the
unshared part of each clock path, so 1,100 fewer hold buffers were needed and
setup at global route rose by 5.3 ps. Larger clusters made the leaves slower
and the tree later. Smaller ones made it earlier but added 420 cells, and
setup at global route fell.

In T1, 5,011 of the 10,587 hold buffers in the global-routed database drove a
scan input at the end of their chain, 2,610 a data input and 1,186 another
pin (macro inputs among them). The chains are stitched by location before the
tree exists, and most of these buffers would go if they were stitched again
by leaf cluster afterwards. That is not done.

The flow keeps T3's settings. Flow run 16 adds the scan enable repair of
06_signoff_clean.rst, which changes the placement, so its figures differ a
little from T3's. The sign-off figures below are those of the sign-off's
own runs on flow run 16 (the quick run of slack, electrical and clocks, and
the record run of placement, routing, power and slack), against sign-off
run 14.

.. list-table:: Sign-off figures, before and after
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 16
   * - setup slack, SS
     - +19.4 ps
     - +22.4 ps
   * - hold slack, FF
     - +6.3 ps
     - +5.7 ps
   * - clock latency, SS
     - 261 ps
     - 208 ps
   * - clock skew
     - 22.9 ps
     - 18.5 ps
   * - port skew
     - 7.5 ps
     - 6.8 ps
   * - worst clock slew
     - 28.4 ps
     - 28.7 ps
   * - hold buffers, clock tree and global route stages
     - 11,351
     - 9,386
   * - clock power, TT workload (estimate)
     - 12.75 mW
     - 12.68 mW
   * - total power, TT workload (estimate)
     - 145.0 mW
     - 144.4 mW

Clock power barely moves. The SLVT tree cells leak more than LVT ones, and
the core tree has 64 more cells (1,269), while the lower insertion delay and the 1,965
fewer hold buffers save switching. The worst hold slack is 0.6 ps lower,
still on a scan path at FF.
