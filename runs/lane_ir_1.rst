=====================================
Lane static drop 1: strap pitch trial
=====================================

The lane's first whole sign-off run (record Lane sign-off 1) read a static
drop of 1.375% on VSS and 0.994% on VDD against the lane's 0.5% share. Its
worst node was the dimension 2 table macro:

.. code-block:: text

   drop/VDD   0.994 % (at most 0.5), 6.96 mV at g_slice[2].u_slice.u_table.u_macro
   drop/VSS   1.3751 % (at most 0.5), 9.63 mV at g_slice[2].u_slice.u_table.u_macro

1. Cause
========

The lane is fed over its M5 straps, which are its supply pins, so every
millivolt of the drop lies below M5. The register files have their supplies
on M4 bars across the macro, and a macro's current reaches the straps only
through the M4-M5 vias where a strap crosses a bar. The table macro is
6.08 um wide, so at the first grid's 4.32 um pitch one strap of each net
crossed it, and its 0.86 mA (0.6 mW at 0.7 V) left through one via a bar.
The four table macros were the four worst nodes, with the worst cell at
5.0 mV.

2. Trial
========

The routed lane of commit 6f5e528 was read into OpenROAD with its SPEF, the
grid was removed and built again at other pitches, and ``analyze_power_grid``
was run on each net with the macros at their assumed power and the cells at
a uniform input activity of 0.2. On the unchanged grid the trial gave
9.64 mV on VSS, which matches the sign-off figure, so the comparison below is
taken as sound for the grid's share of the drop. The cell currents of the
trial were about a fifth lower than those of the sign-off workload, which
does not change the macro figures.

The table below gives the worst drop of each trial on VSS.

=====================  ==============  ==============  =====================
M5 strap pitch         Worst macro     Worst cell      M5 tracks taken
=====================  ==============  ==============  =====================
4.32 um (first grid)   9.64 mV         4.99 mV         7%
2.16 um                4.50 mV         2.41 mV         14%
1.296 um               2.90 mV         1.36 mV         24%
1.08 um                2.45 mV         1.32 mV         29%
=====================  ==============  ==============  =====================

3. Fix
======

The grid now has its straps at 1.296 um, which keeps about 0.6 mV of margin
under the 3.5 mV share at the macros and leaves three quarters of M5 to
signals and pins. A macro grid with extra M5 straps over the macros was also
tried, but its solve had not ended after several minutes and was stopped,
and such straps would not be supply pins. The drop on the rebuilt lane is
judged by its next sign-off run.
