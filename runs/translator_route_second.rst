====================================================
Second routed top: slice clocks, port paths and scan
====================================================

The first routed top missed setup in ``func`` on the texture inputs of slice 2 and on
``l2_fill_valid[3]``, and hold in ``shift`` on ``scan_in[7]``. Three RTL changes came in at the
same time (invalidate completion, the return path's output registers and the L2 fill port
registers). We ran slice and top together in a scratch build folder, judged each top run at
global route, and took it to the GDS when global route was nearly clean. Slack is the flow's
own at SS and hold at FF, with OCV and uncertainty, and the sign-off rows are
``signoff run --only timing`` on the routed files.

==========  ==========  ==============  ========  =========  ==========  ===
Run         Level       Stage           WNS (ps)  Hold (ps)  Overflow    DRC
==========  ==========  ==============  ========  =========  ==========  ===
S1          slice       final           +2.5      +6.9                   0
S1          slice       sign-off        +6.4      +6.9                   0
S2          slice       final           +17.7     +8.6                   0
S3          slice       final           +25.1     +11.1                  0
T2          translator  global route    -65.7     +11.1
T3          translator  global route    -14.1
T4          translator  global route    -0.3      +11.7      1,566
T4          translator  final           +1.1      +11.8                  0
T4          translator  sign-off        +5.7      +9.1                   0
T5          translator  final           +26.2     +9.4                   0
==========  ==========  ==============  ========  =========  ==========  ===

S1 and T2
=========

The slice's texture ports took a minimum delay of -50 ps in S1, the budgeted clock offset
between the levels, so that the slice carries the hold cells for it. Its worst path then ran from
``tex_rsp_ready`` through the return path's room logic into the write data of the return
register file, and it carried about 270 ps of hold cells that the register file's 50 ps hold and
the new minimum delay called for. It met by 2.5 ps.

T2 used that slice. At global route the texture inputs of every slice missed, by up to 65.7 ps.
The slice's clock pin took its clock at 522 ps and the top's registers at about 850 ps, and the
slice's own tree adds 187 ps, so the slice's registers ran 130 ps ahead of the top's mean and
its inputs lost that much of the 90 ps between the two budgets. The tree builder takes a slice's
insertion from the timing view and underrates the top's long wires. Among the next paths, one ran
from slice 1's spine edge to ``u_spine_centre.req_data[83]`` (-48.3 ps, and -59.8 ps through 35
buffers in a run between T2 and T3 that balanced the slices only after the tree).
That flop had been left over a slice by global placement at (557, 96) um, and legalising took it
to the nearest row, which was the port strip at y = 160 um, 130 um above its logic.

T3 and S2
=========

- The slice's routed views now carry the mean clock arrival at its registers for each corner, and
  the top's tree and global-route stages add delay buffers on each slice's clock pin until the
  slice's registers are within 15 ps of the top registers' mean at SS. After the tree each slice
  took one buffer. Routing the tree then moved the top's registers by about 70 ps, so global
  route balances again before its repair, and took up to two more.
- Cells that global placement leaves over a slice (519 to 565 in these runs) go to the spine
  under their slice before legalising.
- At T3 the worst path was ``tex_rsp_ready`` again, -14.1 ps, through S1's arc.
- S2 cut that path in the RTL. The return path's room no longer counts this cycle's pop, and a
  third output register keeps one response per cycle, so ``tex_rsp_ready`` reaches only the
  output registers. The slice's worst path rose to +17.7 ps.

T4 and the sign-off timing run
==============================

With S2, global route ended at -0.3 ps on ``inv_valid`` into ``u_invalidate.broadcast_addr``,
and the routed top at +1.1 ps, with no router violation. The port paths carry most of the hold
cells at the top: the input delays count from a reference register whose clock runs 800 ps
from the root, and with 5% derates the early and late arrivals of that long path differ by about
80 ps, which no common-path credit returns to a port.

``signoff run signoff/translator.toml --only timing`` on T4 passed setup and hold in both modes
at every corner (setup +5.7 ps at SS, hold +9.1 ps at FF, clock skew 19 ps, port skew 8 ps),
with the register-reset synchroniser's scan input now met in ``shift``. It failed one
electrical item::

    fail slew/func/SS: 60 pins over; worst u_fill_crossbar.g_channel[2].u_buffer.entry[419]$_DFFE_PP_/SE
         0.3473 ns (at most 0.32), u_fill_crossbar.port_beat[168]$_DFF_P_/SE 0.3473 ns (at most 0.32)

Case analysis holds ``scan_en`` constant in both modes, and the flow's electrical repair passes
over a constant net, so the enable's tree kept the load of the 296 new fill port flops. The repair
now frees ``scan_en`` for itself alone. The run took 36 minutes.

T5 and S3
=========

T5 and S3 have the free enable in every electrical repair and a layer RC table that was being
fitted at the time. The routed top met +26.2 ps in the flow, hold +9.4 ps. Neither went through
sign-off. The release build and its whole sign-off are in runs/signoff.csv.

Not run
=======

- The planned clock tree (trunk to the centre, balanced tree to the slices, register taps at
  the slices' depth). The builder's tree stays, with the slices balanced by delay buffers.
- Sign-off of S2, S3 and T5 in this folder.
