Gated clock leaves
==================

Each of the 96 clock gates drives 20 flops (a lane FIFO entry) or 32 flops (a window table entry). On the
signed-off layout of commit 524ca68 the tree builder reached them through three buf_16 levels, four to nine
buffers a gate, and the first buffer below the gate drives only the next level::

     1    0.018    0.131    0.230    0.776 ^ u_lane_b_fifo.g_entry[3].u_clock_gate.u_gate/GCLK (sg13g2_slgcp_1)
     1    0.032    0.038    0.160    0.935 ^ clkbuf_0__00641_/X (sg13g2_buf_16)
     3    0.071    0.047    0.124    1.060 ^ clkbuf_1_0__f__00641_/X (sg13g2_buf_16)
     6    0.031    0.034    0.119    1.179 ^ clkbuf_leaf_1__00641_/X (sg13g2_buf_16)

Two thirds of each lane's 481 sinks sit behind these gates, so they set the lane's mean arrival, and the
capture branch carries a ``dlygate4sd3_1`` to stay within 0.5 ns of that mean (see the lane port skew
record). We tried shallower gated trees at the clock tree stage, all from the same placed database and at
eight threads, to see whether the mean would come down far enough to shrink or remove that delay cell.

Trials
------

All arrivals below are at the slow corner on the clock tree database, with placement estimates.

- One leaf ``buf_4`` for every eight flops, driven by the gate itself. The gate's weak output then drives
  about 40 fF of leaf inputs and wire, and takes 0.31 ns with a 0.26 ns slew, so the leaf takes 0.28 ns.
  Gate and leaf together saved only 0.05 ns over the three levels, the tree builder added a level above
  lane B's gates, and lane B's mean rose from 1.16 to 1.43 ns. Dropped.
- The tree builder's own gated trees with clock gate cloning allowed. It cloned no gate and built the same
  tree as before. Dropped.
- A ``buf_8`` beside each gate driving the leaf ``buf_4`` groups (two levels). Lane means fell from 1.15 and
  1.16 ns to 1.03 and 1.08 ns, the core's register skew stayed the same and the hold repair inserted 146
  buffers instead of 252. This one was routed and judged below.
- The same with ``dlygate4sd2_1`` in place of ``dlygate4sd3_1`` on the capture branch and the data bits.
  The capture flops came to 0.62 ns against lane means of 1.03 and 1.08 ns, a port skew of about 0.46 ns
  before extraction against the limit of 0.5 ns, and hold repair needed 210 buffers, because the capture
  flops now launch into FIFO entries clocked 0.45 ns later. Dropped, so the capture branch stays as it is.

Routed result
-------------

The two-level trial was routed without violations and with no global route overflow, and sign-off's
slack, electrical, clocks and power groups passed on it (``signoff run --only slack,electrical,clocks,power``,
run v3). The baseline figures are from the whole sign-off run clean1 on commit 524ca68.

=================================== ================= =================
figure                              clean1 (524ca68)  two-level trial
=================================== ================= =================
setup slack, func slow (ns)         +0.919            +0.954
hold slack, func fast (ns)          +0.057            +0.063
lane A / B mean arrival, slow (ns)  1.032 / 1.050     0.926 / 0.998
port skew, worst (ns)               0.181             0.129
lane spread, slow / fast (ns)       0.060 / 0.015     0.061 / 0.016
design point, slow (ns)             +0.018 to +0.084  +0.018 to +0.084
core clock arrival, slow (ns)       1.986             1.940
clock skew (ns)                     0.233             0.151
SRAM clock lead, slow (ns)          0.249             0.317
clock pin slew, typical (ps)        52.4              81.5
clock power (mW)                    8.619             8.736
total power (mW)                    31.640            31.758
hold buffers at the clock tree      252               146
standard cells                      29,951            29,714
=================================== ================= =================

The lane spread and design point come from the flow's route reports. The other figures are sign-off's.

Decision
--------

Timing, skew, insertion, port skew, cell count and hold buffers improved, and the lane spread and design
point held. Clock power rose by 0.12 mW (1.4%) and the worst clock pin slew at the typical corner by 29 ps,
so the trial was not adopted and the layout stays as clean1 signed it off. Sign-off's instance power shows
where the clock power went: the gated subtrees fell from 0.024 to 0.008 mW, because their flops are
enabled in few cycles, while the tree builder's upper tree rose from 8.03 to 8.19 mW. The slew comes from
leaf ``buf_4`` cells driving eight spread flops of a window table entry.

The lane means came down by 0.05 to 0.11 ns, too little to shrink the capture delay cell with margin, as
the ``dlygate4sd2_1`` trial shows.

What was not checked
--------------------

- The trials' scripts were not committed, and the two-level trial did not get a whole sign-off run.
- Leaves sized by their own load, which would address the slew, were not tried, and neither was a way to
  hold the upper tree's power.
