First power and IR drop
=======================

The first drop analysis was tried on the placed database (``3_place.def``) and then
made on the first routed layout (``6_final.def``), each with
``signoff run ... --only power,ir -j 4`` on a copy of the sign-off configuration whose
``[files] def`` pointed at that layout.

Both tries first stopped before any analysis, because a run on a DEF reads only the
kit's cell LEFs and the macros' LEFs and not the pad views:

.. code-block:: text

   ERROR power  error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
                cell referenced (bondpad_70x70) for instance (IO_BOND_u_pad_adc_clk)

In those scratch copies a ``[platform] lef`` list with the technology, standard-cell,
I/O and bond-pad LEFs of the flow's platform cleared it. The committed configuration
instead gives sign-off an OpenROAD database written from the final DEF with every
LEF (``files.odb``). The placed database then ran the workload but stopped
at extraction, which needs routed nets:

.. code-block:: text

   ERROR power  error run: extraction found no routed net
                (RCX-0107 Nothing is extracted out of 66621 nets)

So the placed reading was made outside sign-off, in OpenROAD, with typical Liberty,
placement-estimated parasitics, the sign-off run's own workload activity and
``analyze_power_grid`` fed at the ten supply-pad pins. It has no clock tree, so its
worst spot sat under the channel unit's clock gate, which drove its whole clock net.

The routed layout passed both checks:

.. code-block:: text

   PASS  power   power_mw=85.659 (clock 16.05, sequential 41.38, combinational 10.37,
                 macros 14.87, pads 2.99), window 2.71671e+06 to 2.74032e+06 ns
   PASS  ir      drop/VDD 0.73825 % (at most 1.6), 8.86 mV at _046708_ (691.681, 1599.36)
                 drop/VSS 0.66783 % (at most 1.6), 8.01 mV at _085175_ (797.535, 1580.3)
   note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads;
         VSS over its 5 pin shapes on TopMetal1, at pads

``scripts/current_density.py`` on that run's ``ir`` folder judged all 929,324 segments
and via rows of both nets and found none over (``current density: PASS``).

.. list-table:: Drop and current density at the workload
   :header-rows: 1

   * - Figure
     - Plan estimate
     - Placed, estimate
     - Routed, sign-off
   * - power
     - 60 to 80 mW
     - 69.0 mW
     - 85.7 mW
   * - worst drop VDD
     - 12 to 16 mV
     - 7.25 mV (0.60%)
     - 8.86 mV (0.74%)
   * - worst drop VSS
     -
     - 6.74 mV (0.56%)
     - 8.01 mV (0.67%)
   * - Metal1 rail, share of the allowed current
     - 6%
     - 54%
     - 34%
   * - cell pin on Metal1
     -
     - 66%
     - 51%
   * - Via1 to Via4
     - 7%
     - 29%
     - 21%
   * - TopVia1 on the SRAM straps (1x2)
     -
     - 32%
     - 41%
   * - TopMetal1 strap, 2.2 um
     - 26%
     - 15%
     - 19%
   * - TopMetal2 (straps and ring)
     -
     - 6%
     - 10%

What-if runs on the placed database showed where the drop lies. Halving the resistance
of the Metal1 rails or of the via stacks lowered the worst VDD drop from 7.25 mV to
6.6 and 6.8 mV, and TopMetal straps of 4.4 um at the same pitch lowered it to 5.6 mV
(6.6 um gave 4.9 mV). On the routed database the same 4.4 um straps, with the sign-off
run's own instance powers, lowered the worst VDD drop from 8.86 to 6.61 mV. Most of the
drop is in the TopMetal mesh and the ring. Neither limit
needs a grid change: the margin is 2.2 on the drop and 1.9 on current density, where the
worst segment is a cell's own pin. ``scripts/power_maps.py`` drew the IR and current
density maps of both nets from the routed run's files.

Not checked: the drop at the slow and fast corners (sign-off reads the typical one), and
current density against a LEF's width tables, which the IHP LEF does not have.
