synth-1: first synthesis and the number of fit units
====================================================

The first synthesis of the full RTL at ``ss_100C_1v60`` (commit ``25e85f4``,
``make synth``) gave 39,640 cells and 417,618 um2 of cells with two fit
units, before scan and the clock tree. The same RTL was synthesized once
more with each other value of ``FIT_MACS`` to pick the one nearest the
planned 38,000 cells:

.. list-table::
   :header-rows: 1

   * - ``FIT_MACS``
     - cells
     - cell area (um2)
     - distance from 38,000
   * - 1
     - 37,208
     - 394,421
     - 792
   * - 2
     - 39,640
     - 417,618
     - 1,640
   * - 3
     - 41,016
     - 431,395
     - 3,016

``FIT_MACS`` is therefore 1 from commit ``bb17f87`` on. With one unit the fit
takes every eighth sample, and seed conversion ends 53 ``clk_smp`` cycles
after the window's last sample, inside the 64-sample rule of the plan. The
reference model's fit error with one unit is at most 0.41 units of
``2**-11`` cycle over 75 sweeps.

The outline from this synthesis (``build/floorplan/outline.rpt``):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro area
     - 2,279,369 um2
   * - keep-out area (20 um rings)
     - 383,587 um2
   * - core (cell area / 0.45 added)
     - 3,592,522 um2, 2,397.06 x 1,498.72 um (1.599:1)
   * - channels A, B and E
     - 294.9, 216.2 and 40 um
   * - south passage under the phase column
     - 130.0 um

The outline is frozen at RTL freeze; it is not frozen yet.
