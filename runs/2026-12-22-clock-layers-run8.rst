Clock-layer report of run 8
===========================

``make clock-layers`` (``scripts/clock_layers.tcl``) on run 8's routed database (flow c42f67f,
``6_final.odb`` of the base variant). Excerpt: the header, the first trunk nets and the
summary; the trunk wire by layer is summed over the report's 212 trunk nets.

::

    Clock layer report for /var/cache/ofe-build/r8/results/asap7/ofe/base/6_final.odb
    Clock network: roots clk, hclk; trunk nets 212, leaf nets 1415.
    Rule: trunk nets (every net above the last buffer level, and every net that feeds a clock gate) are routed on M6 and M7. Below M6 a trunk net may only have pin access: each connected piece of its shapes there must touch a pin of t
    
    TRUNK NETS
    net                                                          driver                                                                            buffers  gates  ends  total um  M1     M2     M3     M4     M5      M6      M7  note
    clk                                                          port clk                                                                                2      0     0    99.862   -  0.072  0.294  1.152  1.012  88.756   8.576  FAIL
    hclk                                                         port hclk                                                                               1      0     0   137.220   -      -  0.537  0.123  0.120  94.904  41.536  FAIL
    delaynet_6_clk                                               delaybuf_6_clk (BUFx8_ASAP7_75t_L)                                                      1      0     0    48.062   -      -  0.426  1.620  0.528  45.360   0.128  FAIL
    clknet_0_clk                                                 clkbuf_0_clk (BUFx8_ASAP7_75t_L)                                                        3      0     0    78.368   -      -  0.120  3.420  1.604  56.776  16.448  FAIL
    ...
    Pin accesses: 750, the most wire in one 0.376 um, the longest segment 0.144 um.
    clock_layers: FAIL (1150 problems on 212 trunk nets; clock nets not routed: 0)

Trunk wire by layer: 9,467.6 um in all, 4,832.9 um on M6 and 3,937.1 um on M7 (92.6%),
697.6 um on M1 to M5 (run 7: 93.1% of 9,640 um on M6 and M7).
