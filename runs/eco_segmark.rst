=========================================
Run record: the segmentation-symbol ECO
=========================================

Release 1.4 is made by the ECO stages of ``make VARIANT=x8_1g_segmark`` on release 1.3's final layouts tile-lp-3 and
top-lp-2, as ``make VARIANT=x8_1g_lp`` rebuilds them (DEF hashes 137d5ed3 and 66b12437, equal to release 1.3's). The
ECO's layouts are tile-seg-1 and top-seg-1.

First top patch
===============

The first RTL started a configuration update in the same cycle as a ``STYLE`` write, as the other writes do. The
netlist patch then found 374 changed endpoints at the top, 370 of them the ring node's snapshot registers
``update_data``, whose enable term ``start`` had gained the ``STYLE`` write:

.. code-block:: text

    changed endpoints	374	0.82%
    cells added	1837	4.04%
    cells removed	456	1.00%

1,837 cells are 4.0% of the top's 45,501 placed cells, twice the ECO's goal. Laid out, the patch also put new wires
beside a clock trunk, whose capacitance rose from 8.4 to 13.0 fF and moved 14 core leaves 13 to 15 ps later. The
write now sets the dirty flag, and the update starts from it a ring cycle later, so ``start`` keeps release 1.3's
terms. The patch fell to 5 changed endpoints (``dirty_q``, ``ring_out_data[1:0]``, descriptor bit 31 of both load
rows) and 4 new registers, 337 cells added and 65 removed, and the trunk's clock arrivals moved by less than 1 ps.

tile-seg-1
==========

The tile's patch changes 42 endpoints, the MQ coder's entry registers, the FIFO's read pointer and fill, and
``st_decision``, and adds 10 registers: 551 cells added, 86 removed. The stage took 38 s at 4 threads (repair 10.8 s).
The flow's extraction read +5.6 ps of setup after the repair, which resized 18 of the new cells and added none; the
sign-off run reads +27.5 ps.

.. code-block:: text

    signoff run signoff/t1_tile_1g_segmark.toml --record
    PASS  frozen       7 of 7 items passed, 283 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=22.886 period_ns=1 setup_slack_ns=0.027508 hold_slack_ns=0.009909 ...
    SIGNOFF PASS t1_tile_1g_segmark: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Worst setup and hold slack by class at SS, flow's extraction (``make path-classes-final``)
   :header-rows: 1

   * - class
     - tile-lp-3 setup / hold (ps)
     - tile-seg-1 setup / hold (ps)
   * - modeler
     - +38.0 / +33.0
     - +38.0 / +33.0
   * - MQ coder entry stage
     - +84.4 / +33.3
     - +9.6 / +33.2
   * - decision FIFO
     - +52.1 / +38.3
     - +5.6 / +45.9
   * - MQ coder byte stage
     - +44.2 / +27.8
     - +44.2 / +27.8
   * - estimator
     - +40.4 / +26.5
     - +40.4 / +26.5
   * - outputs
     - +88.2 / +115.3
     - +53.8 / +115.3
   * - all
     - +37.5 / +26.0
     - +5.6 / +25.4

The read-side insertion costs the FIFO and the MQ coder's entry stage most of their slack: the head is now compared
with the CUP end entry and muxed before it reaches the entry registers and the pop. The modeler and the byte stage
keep release 1.3's slack. The output class lost 34 ps to the new load of the block table's flags on
``ld_out_data[31]``'s chain register.
