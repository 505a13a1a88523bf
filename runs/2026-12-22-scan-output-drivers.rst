.. ======================================================================
.. 2026-12-22-scan-output-drivers.rst    Scan outputs with two drivers
.. ======================================================================

##############################
Scan outputs with two drivers
##############################

The structure check of sign-off failed on the placed layout of commit
b719e1b, because each scan output had two drivers::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

Synthesis ties the unused ``scan_out`` bits low through one buffer each.
The stitch step moved each port to the last flop of its chain but left
the old net, which still carried the port's name and its buffer. A
netlist written from the layout joins that net with the port, so the port
had the chain end and the tie buffer as drivers. The stitch step now
removes the old net with its buffer, and the tie cell once its last
buffer is gone.

With the ports mended, the crossing check failed on the same layout. The
last pclk flop in location order was the first stage of the acknowledge
synchronizer, which then also drove the lockup latch::

    fail synchroniser/u_regs*: u_regs.acknowledge to u_apb.u_ack_sync.stage1: stage 1 of 2 (u_apb.u_ack_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_pclk, u_apb.u_ack_sync.stage2

The stitch step already kept first stages off the ends of the clk_dsp
chains, but it missed this one because an inverter stands between the
acknowledge flop and the synchronizer. The test now follows buffers and
inverters back to the launching flop, and applies to the pclk group at
the head of chain 0 as well. That group now ends on
``u_apb.u_ack_sync.stage2``.

Both fixes are in commit 574e7c6. The results on the placed DEF before
and after are given in the table below. The sign-off groups ran with a
scratch configuration whose final DEF was the placed one.

=========================  ===================  =======================
Item                       Before               After
=========================  ===================  =======================
structure, drivers         8 nets failed        none, 7 of 7 passed
crossings                  7 of 8 passed        8 of 8 passed
placed WNS after repair    17.4 ps              12.6 ps
placed TNS                 0.0 ps               0.0 ps
chain lengths              3018, 2877 (x6),     unchanged
                           2878
floorplan check            10 of 10 passed      10 of 10 passed
=========================  ===================  =======================

The "before" figure of the structure check comes from a run on an
earlier placement with the same stitch step, and the crossing and timing
figures from the layout with the tie-off fix alone. The WNS moved
because the chain order changed, which the setup repair then followed.
Timing is still on ideal clocks.
