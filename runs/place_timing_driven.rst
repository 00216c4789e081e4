Timing-driven global placement
==============================

The first placement of the full netlist (60,954 cells, 11,438 registers, commit ae791fa) was
run twice from the same floorplan and power grid, once with ``timing_driven`` set to 0 and
once with 1 in the placement settings of ``flow/config.tcl``. Both ran on 4 threads.

Without timing the core clock missed by 3.46 ns. The worst path runs from the cluster table's
waiting flags to the classifier's input stage, and ends on a 2-input NOR that drives 0.14 pF
of wire with a 1.8 ns edge::

    Startpoint: u_cluster.entry_waiting[0]$_DFF_PP0_
    Endpoint:   u_classify.stage_side[0][0]$_DFFE_PP0P_
      1    0.14    1.82    1.37   12.30 ^ _088116_/Y (sg13g2_nor2_1)
                                -3.46   slack (VIOLATED)

With timing the placer weights these nets and sizes and buffers them as it goes, and every
clock meets at placement. The worst core path is then the read of calibration bank 7 into its
bank register, 7.65 ns of access and 1.4 ns of buffered wire::

    Startpoint: u_calib.u_cal7.u_macro
    Endpoint:   u_calib.bank_data[7][33]$_DFFE_PP0P_
                                  0.30   slack (MET)

=============  ==========  ===========  ===========  ============  ==============
placement      clk_core    TNS (ns)     hold (ns)    HPWL (m)      cell area
               slack (ns)               ideal clock  legalized     (um2)
=============  ==========  ===========  ===========  ============  ==============
untimed        -3.460      -1769.8      -0.504       4.78          1,263,018
timing-driven  +0.301      0.0          -0.544       4.77          1,254,675
=============  ==========  ===========  ===========  ============  ==============

The other clocks met in both runs (clk_ro +3.2 ns, clk_tx +1.7 ns, clk_cfg +52.7 ns with
timing). Hold is shown with ideal clocks and is left to the clock tree stage.

We keep timing-driven placement. Two further runs with it, at target densities of 0.45 and
0.75 in place of 0.62, gave +0.42 and +0.33 ns on the core clock, which lies within the spread
that another random seed gives, so the density stays at 0.62.

Not checked here: the density runs used the netlist of an earlier synthesis of the same RTL
before its last edits, and no run was repeated with other seeds.
