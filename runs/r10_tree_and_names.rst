Run 10: clock tree rebuilt, register names kept, scan chains ended on free flops
================================================================================

Run 10 took the design from synthesis to detailed route with three flow
changes, then fill and the final stage in a scratch folder, and
``signoff run --only slack,clocks,drc,rtl`` on the result. It was not a whole
sign-off run. Its grid was an intermediate one, picked up while the grid was
being reworked (wide M8 and M9 straps and dense register-file grids, but M5
straps still every 10.8 um and no grid halo at the register files), so its
DRC and IR figures don't describe the committed grid.

Cause of run 09's late tree
---------------------------

Run 09's tree read 410.4 ps of insertion and 124.3 ps of skew at the clock
tree stage, against 359.3 and 57.9 ps in run 08. Its database and log showed
two causes.

* The tree builder moves each clock gate to the centre of the registers that
  it drives. The flow had sorted gates into quadrants by their placed points,
  so the 64 survivor FIFO slot gates all hung on the north-west gate tap, and
  after the move they stood up to 50 um from it. Their branches arrived at
  367 to 408 ps, against 317 to 337 ps in run 08.
* The west side buffer of the H-tree drove 30 tap buffers, 24 of them taps of
  large gates, and read 149 ps of slew at the fast corner
  (``clock_tap_nw_gate_22/A``).

The flow now counts each gate in the quadrant nearest the centre of its
registers, puts small gates in groups of up to eight with a tap each, hangs
each quadrant's taps on quadrant buffers of at most six taps, feeds each
register file's clock buffer a level above its leaf and balances it with the
branches, and delays a port register that arrives more than 25 ps before the
port registers' mean. On run 09's own placement the tree stage then read:

.. list-table::
   :header-rows: 1

   * - Tree stage estimate at SS
     - Run 09 tree
     - Quadrant buffers
     - And gates by centre, groups of 8
     - And port-register delays
   * - Insertion (ps)
     - 410.4
     - 387.3
     - 353.4
     - 353.4
   * - Skew (ps)
     - 124.3
     - 97.9
     - 61.5
     - 58.7
   * - Farthest port register from the mean (ps)
     - +62.2
     - +50.1
     - -33.8
     - +24.4

Run 10 itself was built before the port-register step, and on its new
netlist the tree stage read 349.9 ps of insertion, 61.3 ps of skew and a port
register 36.4 ps early at SS (238.5, 41.9 and 22.8 ps at FF).

Register names
--------------

Synthesis now maps arrays to word-wide flip-flops before the generic passes,
without merging neighbouring words, and keeps the RTL's state encodings. On
the new synthesized netlist alone the rtl check passed in 386 s, and on run
10's final netlist in 564 s, where run 09 left 1,244 RTL registers unpaired.
The cell area grew by 1% (10,690.1 against 10,578.7 um2 after synthesis).

Scan chain ends
---------------

Each chain now ends on an ungated register that is no synchronizer's first
stage, taken from a neighbouring chain of the same clock when the chain has
none of its own. In run 10 the stitch moved such a flop to the end of 13 of
the 17 chains, mostly prefilter survivor registers and drain entries.

Sign-off on run 10
------------------

.. code-block:: text

   PASS  rtl     7 of 7 items passed, 564 s
   PASS  clocks  33 of 33 items passed, 1689 s
   FAIL  slack   hold/func/FF: -0.003599 ns, test_si[8] to
                 heap.request[6].states.stored[0][1]$_SDFFCE_PN0P_/SI;
                 4 of 31632 endpoints miss
   FAIL  drc     rule/M7.S.1: 2, rule/V7.S.1-2-3: 7, rule/V7.W.1: 14,
                 at the register files' grid edges

Setup met at every corner and mode, the worst at +1.6 ps at SS. Hold missed
only on the scan input ``test_si[8]`` to its first flop, by at most 3.6 ps.
No M6.W.2 marker was left, so the seven cut rows of the M5 to M8 stacks
hold. The V7 and M7 markers stand where a core M5 strap ends beside the
register files' M7 straps, which the committed grid keeps 2.5 um apart with
a grid halo.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Setup WNS at SS (sign-off)
     - -18.0 ps, 19 endpoints
     - +1.6 ps
   * - Hold WNS at FF (sign-off)
     - -15.1 ps, 962 endpoints
     - -3.6 ps, 4 endpoints
   * - Port-register skew (sign-off clocks)
     - 60.6 ps, 3 over
     - passes
   * - Hold buffers at the tree stage
     - 11,874
     - 8,319
   * - Cells, cell area, utilization
     - 82,782, 12,016.4 um2, 53.6%
     - 76,831, 11,591.4 um2, 52.0%
   * - DRC markers
     - 107 (M6.W.2)
     - 23 (M7.S.1, V7.S.1-2-3, V7.W.1)

Not run on this layout: power, IR, gatesim, equiv, LVS and the project's own
checks.
