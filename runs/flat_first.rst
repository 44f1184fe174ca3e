================================================
First flat timing and skew through the hierarchy
================================================

We timed the block flat for the first time, with the top's and the slice's final netlists from
their sign-off runs and each level's extracted parasitics. The slice's SPEF was read once for each
of the eight copies. Each mode and corner ran in a session of its own in OpenSTA, on 4 threads, in
about 10 minutes and 5.6 GB. The commands are::

   make flat-timing
   make clock-skew

Both read the committed constraints of the top (``translator_func.sdc`` and
``translator_shift.sdc``), propagate the clocks and add the 10% derate that the slice's constraints
give its SRAMs, whose views are typical only. Figures on SRAM paths are therefore estimates.

Before the real runs, each check was seen to fail on a bad input:

- ``make flat-timing-bad`` leaves out the SPEF of slice 5. The check counts the drivers without
  parasitics in each instance and stops before timing::

     flat timing: FAIL func SS: drivers without parasitics in top 410, g_slice[5].u_slice 31887

  With every SPEF read, each slice copy keeps 27 such drivers (tie cells and unread SRAM outputs)
  and the top none.
- ``make clock-skew-bad`` gives a limit of 10 ps at FF::

     clock skew: FAIL FF: skew 76.5 ps over the limit of 10.0 ps

Flat timing
===========

======  ======  ==============  =============  =========  =========  ======
Mode    Corner  Setup (ps)      Hold (ps)      Endpoints  Violating  Result
======  ======  ==============  =============  =========  =========  ======
func    SS      5.4             29.1           109,632    0          pass
func    FF      266.4           2.2            109,632    0          pass
shift   SS      185.6           2.4            109,632    0          pass
shift   FF      652.6           -6.3           109,632    1          fail
======  ======  ==============  =============  =========  =========  ======

The one failing endpoint is in the top alone. The register domain's scan input reaches the first
stage of the register reset synchroniser through one input buffer::

   Startpoint: scan_in[7] (input port clocked by reg_clk)
   Endpoint: u_reset.u_register_sync.meta$_DFF_P_
     13.0   45.6 v input6889/Y (BUFx2_ASAP7_75t_R)
      0.3   45.9 v u_reset.u_register_sync.meta$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     52.2   data required time
     -6.3   slack (VIOLATED)

The top's own sign-off timing of the same layout shows the same path at -6.3 ps in shift at FF, so
the flat run adds nothing here. The fix belongs to the top's layout, with a hold buffer on that input.

We compared the flat figures with each level timed alone by sign-off.

=====================  ===========  =========  =====
Figure (ps)            Slice alone  Top alone  Flat
=====================  ===========  =========  =====
setup, func, SS        37.7         -17.8      5.4
hold, func, FF         10.5         9.9        2.2
hold, shift, FF        10.5         -6.3       -6.3
=====================  ===========  =========  =====

- Setup at SS is 23 ps better flat than for the top alone, on the same path from
  ``l2_fill_valid[3]`` into the fill crossbar. The port budgets are measured from the register
  nearest the clock's mean arrival. Flat, that mean includes the slices' registers and lies at
  638 ps. For the top alone it covers the top's registers only and lies at 661 ps. At SS the flat
  run is therefore 23 ps lenient on every port path of the core clock, and the top alone decides the
  port budgets.
- Hold at FF in func is about 8 ps worse flat than for either level alone. The worst paths run from
  the texture ports through the top's port buffers into the slices' intake registers
  (``tex_req_data[404]`` into slice 4 at 2.2 ps). Only the flat run times these through both
  levels. They are port paths too, so the same offset of the reference applies, here in the strict
  direction, since an earlier reference brings the input earlier.

Skew through the hierarchy
==========================

The skew check takes every core clock sink of the nine instances, 50,860 registers and the 48
clock pins of the 40 SRAMs, and reads each one's arrival midway between early and late, so that the
OCV derate adds no skew of its own. The specification splits the limit as 40 ps within a slice,
30 ps between slice clock pins and 30 ps between the top's registers and the slices' mean.

=========================  ========  ========  ======
Figure (ps)                SS        FF        Budget
=========================  ========  ========  ======
skew (limit 100)           99.2      76.5
within slices, worst       71.4      41.6      40
between slice clock pins   27.5      34.9      30
top against slices' mean   48.6      28.0      30
=========================  ========  ========  ======

Both corners pass, but SS passes by 0.8 ps. At SS the latest sink is an SRAM clock pin and the
earliest a register in another slice::

   latest arrival     661.5 ps  g_slice[2].u_slice/u_return.u_regfile.u_macro/wclk
   earliest arrival   562.3 ps  g_slice[3].u_slice/u_miss_table.entry_count[15][1]$_DFFE_PP_/CLK

The slice's own sign-off reads 23 ps of skew over its registers alone, so the SRAM clock pins
likely account for most of the 71 ps within a slice. The check does not yet report the two apart.
The top's 6,388 registers sit 48.6 ps from the slices' mean at SS, against a budget of 30 ps. Both
parts exceed their share, and the total has no margin left for a later top layout. Read on late
arrivals at every sink, the same spread grows with the 5% derate to about 104 ps, over the limit.

What was not run
================

- The typical corner, which neither check asks for.
- The top's sign-off run was still in progress while we read its layout and parasitics, which it
  had already written. A later top layout needs both checks again.
- Flat timing does not check unconstrained endpoints or the electrical limits, which each level's
  sign-off covers.
