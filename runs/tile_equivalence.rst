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

The out-of-range reads are left to the RTL. Guarding the index, or arrays of 2^n entries,
would let the check run with x held free.
