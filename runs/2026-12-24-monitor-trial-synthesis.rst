.. ======================================================================
.. 2026-12-24-monitor-trial-synthesis.rst    Trial synthesis of the monitor
.. ======================================================================

#######################################
Trial synthesis of the monitor patch
#######################################

1 Run
=====

The decision-error power monitor of release 2.1 stands as a patch of the
RTL and the model (``eco/monitor.patch``). ``make monitor-synth`` applied it
to a copy of the checkout and synthesized the copy at two lanes with the
released settings (run ``monitor-synth-1``, 21 s). The patch does not yet
hold the testbench and vector changes, so the patched copy's bench was not
run in this run, and its existing ``tables`` test still expects PSLVERR at
0x014.

The table below compares the counts with the released netlist and with the
estimate of the design review (R37).

=============================  ==========  ==========  ===============
Figure                         Released    Patched     Estimate (R37)
=============================  ==========  ==========  ===============
Synthesized cells              108,857     112,419     about 110,800
Flip-flops                     29,036      29,361      about 29,326
Cells added                    ..          3,562       2,000 to 2,500
Flip-flops added               ..          325         about 290
=============================  ==========  ==========  ===============

The monitor is larger than the estimate by about 1,000 cells, and the
synthesized total is above the 110,000 cells that the sign-off command fits
on this machine in one level. The peak memory of a whole sign-off of the
patched design has therefore not been measured and may exceed that of
release 2.0 (26.9 GB at three jobs).

2 Cone finder on the trial netlist
==================================

``flow/eco_cones.py`` was run on the released and the patched netlists with
the recovered database's netlist as the layout. It found 326 new registers,
1,368 gates in their fan-in cones and 76 cone ends, and stopped with three
failures::

    FAIL new register g_lanes.u_combiner_lower.u_dispersion.sum_im[6]$_DFF_P_ lies outside u_error_power_monitor
    FAIL new register g_lanes.u_combiner_lower.u_dispersion.sum_re[6]$_DFF_P_ lies outside u_error_power_monitor
    FAIL register g_lanes.u_combiner_upper.u_dispersion.sum_re[6]$_DFF_P_ of the released netlist is missing in the patched one

Synthesis of the patched RTL merged equal registers of the dispersion
products differently from the released run, so three register names of
unchanged logic differ. The ECO must keep every released register, so the
trial synthesis has to keep these registers apart, or the cone finder has
to map merged registers by function.

It also found no changed register. The read multiplexer of the control
registers now reads the monitors at 0x014 and 0x018, so its response
registers must count as changed. The finder compares each register's next
state over 256 random words at the registers, ports and macro outputs, and
a random 12-bit address meets those two addresses too seldom. A structural
comparison of each cone is needed beside the random one. The layout stages
of the ECO were not run.
