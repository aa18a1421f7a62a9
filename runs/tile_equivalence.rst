================
Tile equivalence
================

The placed tile netlist (scan flops swapped in, chains stitched, ports buffered, repaired) is
proved equal to the RTL that synthesis read, with ``scan_en`` held at 0 and the scan outputs
left out of both sides, from a reset of two cycles on ``rst_n``.

The first job, with the reference's x values held free, used up its 3,600 s budget and ended
with no answer: no relation between the registers was found. The reference holds x where the
RTL reads past the end of six-entry arrays (``t1_block_table`` and ``t1_readback``, 20 reads,
and ``t1_mq_coder``, ``t1_mq_bytes`` and ``t1_packer`` with three-entry arrays), and a netlist
cannot match every value of such an x. With the reference's x taken as a don't-care, as
simulation of the RTL would show x there, and with registers that no reset sets chosen after
the reset, the synthesized netlist proved equal in about a minute, and so did the placed one::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
    the run starts from a reset, 2 ticks of core_clk: rst_n=0; ... golden_x: dont_care ...

Guarded reads
=============

The reads now stay inside their arrays. In ``t1_block_table`` each pointer selects its entry
from the lower four entries or, with the pointer's top bit set, from entries 4 and 5, so a pointer
of 6 or 7, which never occurs, reads entry 4 or 5. ``t1_readback`` reads the looked-up entry the
same way. ``t1_mq_bytes`` and ``t1_packer`` pick a segment's state by comparing the kind with 1 and
2, as ``t1_mq_coder`` already did, so kind 3 reads segment 0, as it did before through the masked
slot number. A first form read zeros for pointers 6 and 7 (tile-4), and its decoding took the
synthesized cells to 6,207 um2. The form above gives 6,134 um2, against 6,150 um2 before.

The placed tile of tile-5 proves equal to this RTL in 17 s with the reference's x held free
(``golden_x: free``, same job otherwise), and also with x as a don't-care. The same job with x
held free on the tile-3 netlist and its RTL still gave no answer within 600 s.

The reference still reports two x findings, ``x Index`` and ``x Const``. The first is the
estimator's read of its 43 written flags, which sits behind a check that the pass number is
below 43. The second is the value that an enabled register's select gives when no branch is
taken, where the enable keeps the register's own value. Neither reaches a register, and the
free proof shows it, but any x finding still makes ``make equiv-tile`` choose the don't-care
setting, so the free run was made by hand on the job that target writes.

.. list-table::
   :header-rows: 1

   * - run
     - tile WNS (ps)
     - hold (ps)
     - area (um2)
     - instances
   * - tile-3, before
     - +98.9
     - +12.6
     - 6,867
     - 30,307
   * - tile-4, zeros past the end
     - +65.2
     - +12.4
     - 6,922
     - 31,267
   * - tile-5, entries 4 and 5
     - +72.9
     - +11.7
     - 6,857
     - 30,441

The worst path of tile-5 is in the MQ coder's interval stage (``u_coder.u_mq.a_now`` to
``f_next_lps``, a ripple of fourteen full adders), which the guards do not touch. Its slack
moves with the synthesis of the whole tile, which changes when any file does.
