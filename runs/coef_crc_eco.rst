Release 1.2 ECO: coefficient load check
=======================================

The ECO (``make coef-crc``) adds COEF_CRC to the routed, signed-off top of release 1.1.1 as
``make xtc_top-eco`` rebuilds it. It took four trial runs on a copy of release 1.1.1's clean build
before the release run. Each trial ran ``make coef-crc-build`` with 8 threads (trial 4 with 6) and
then ``signoff`` on the result.

Trial 1: restart in the cycle of the write
------------------------------------------

The first patch restarted the CRC in the cycle in which a COEF_CRC write was accepted. The ECO
routed clean, but on its own extraction the worst setup path ran from ``axi_awvalid`` through its
two hold delays (0.68 and 0.77 ns), the decode and a 1x fanout tree to all 32 CRC flops::

    Startpoint: axi_awvalid (input port clocked by cfg_clk)
    Endpoint: u_config.coef_crc[29]$_DFFE_PN0P_
                            7.800   10.557 v input external delay
         3    0.092    0.589    0.730   16.251 ^ coef_crc__3503_/X (sg13g2_buf_1)
         8    0.152    0.954    0.796   17.444 ^ fanout7178/X (sg13g2_buf_1)
                                    -1.482   slack (VIOLATED)

The patch now registers the restart (``crc_write``) and restarts in the next cycle, which comes
before any later transaction can be accepted, so no AXI input reaches the CRC flops. The bench runs
pass unchanged on it.

Trial 2: cells legalized from their mean places
-----------------------------------------------

The script placed each new cell at the mean place of the cells it connects to and legalized. In
the crowded configuration block, detailed placement moved cells up to 159 um from those places,
and the 924 new cells of the cones spread over 793 x 291 um. Sign-off of the routed result::

    FAIL  slack        setup/func/slow_1p08V_125C: -2.5306 ns (at least 0),
                       u_config.coef_crc[6]$_DFFE_PN0P_/Q to u_config.coef_crc[26]$_DFFE_PN0P_/D;
                       22 of 5813 endpoints miss
    FAIL  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst coef_crc__3930_/A 5.832 ns
                       capacitance/func/slow_1p08V_125C: worst coef_crc__3421_/Y 500.3 fF (at most 300)

The net of ``coef_crc__3421_`` ran from 1944 um to 2136 um and down 125 um to its loads. On the
same database, a global placement of the new cells alone, every old cell fixed, cut the new nets'
half-perimeter wire from 108,088 um to 31,344 um and the nets over 150 um from 289 to 10. The
script now runs it (``global_placement -skip_initial_place -density 0.7``) before detailed
placement, and stops if a new cell lies outside the configuration block's region. Detailed
placement then moved no cell more than 63 um. This trial also
named a net and its driver alike (``coef_crc_clk_split``), which stopped sign-off's reading of the
netlist (``Cannot add cell `\coef_crc_clk_split' because a signal with the same name was already
created``) and lost that net's parasitics in the ECO's own extraction. The new nets now end in
``_net``. The layout picture ``coef_crc_trial2_config.png`` shows this trial's configuration block
(1900 to 2800 um by 1150 to 1508 um).

Trial 3: placed by the placer
-----------------------------

Sign-off passed every check that it ran on the result, DRC aside: setup +0.402 ns, hold
+0.011 ns, 1,014 cells added, 257 removed, 0 moved, 1,678 nets rerouted, power 103.78 mW, LVS and
gate simulation included. The project's floorplan check then failed::

    FAIL scan balance: 8 chains differ by 2, at most 1

``core_released`` had gone onto the chain of the core reset synchronizer, which already held 275
top flops, against 274 on three others. The script now traces chains 0 to 7 from tile 5 and puts
``core_released`` on a chain with the fewest top flops, after that chain's flop nearest to it.

Trial 4: the chain fixed
------------------------

The floorplan check passes (top flops 274 to 275 on chains 0 to 7, 108 on chain 8), and sign-off
gave the figures that ``runs/signoff.csv`` now holds: setup +0.401 ns, hold +0.014 ns, 103.78 mW,
wire 2,163,670 um, 1,014 cells added, 257 removed, 0 moved, 1,680 nets rerouted.
