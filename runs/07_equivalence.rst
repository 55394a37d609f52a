.. ======================================================================
.. 07_equivalence.rst
.. Register-by-register proof of the netlist against the RTL
.. ======================================================================

=======================================
Run E1: equivalence of every register
=======================================

1. Cause
========

Every whole sign-off run from S4 on left 586 of the 30,997 compare points of its rtl check to 64 random
runs of 20,000 cycles. Run E1 repeated that check alone (``signoff run --only rtl``) on a layout rebuilt
from commit ``90670b3``, whose netlist is byte for byte the one that the changed synthesis script
writes, and listed the same 586 points as the last whole run:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 542 s
           note: not a full proof: 586 of 30997 compare points rest on 20000 random cycles
           (u_locator.g_edge[0].u_edge.product_x[10], u_locator.g_edge[0].u_edge.product_x[11], ...)

Each point is the next state of one register bit loaded from a product, or from the four-term sum
``d_twist`` of the warp's interpolation (Dewarper Specification, section 13, lists them). Of the 40
largest operators that synthesis lists, 37 are products, each a "sum of product ... in digits of radix
4" merged with the sums around it into one adder tree. The synthesis manual states that no option picks
the form of a product. A synthesis of an 11 x 15 signed product alone gave radix-4 digits under every
goal, effort, period and cell restriction that was tried (area, speed, effort 0 and high, the provable
rewrites, a 100 ns period, no XOR cells). An open SAT sweep that compared that product with the one
that the open synthesis builds from the same RTL was still undecided after 300 s, and after 120 s
against its radix-4 form, so no synthesis setting in reach lets the sign-off's sweep close these
registers. Registers were not joined or dropped there: every point is a register of the netlist, and
the points rest on arithmetic alone.

The equivalence job of the flow before this run compared the placed netlist with the RTL at the outputs
and macro pins with the registers free, and passed. A register-by-register form of the same job was
inconclusive on the synthesized netlist, because synthesis leaves out unread, equal and constant
register bits that the RTL reference still holds (334 registers without a partner), and it left 712
points undecided.

2. Fix
======

Synthesis now also writes a word-level netlist of the design as read, with the RTL's operators whole
and the netlist's flip-flop names, and the equivalence job runs a second proof against it, register by
register. The netlist itself did not change, so the layout was not rerun from it.

.. table:: Synthesis and equivalence before and after the change

   ===============================  ===========================================  ===========================================
   Figure                           Before                                       After
   ===============================  ===========================================  ===========================================
   Synthesized netlist              55,624 cells, 52,799 without buffers and     the same file, byte for byte
                                    ties, area 2,605,746.9 um2, worst slack
                                    -1.566 ns (ideal clocks)
   Design job (placed netlist)      pass, 3,733 points, registers free           pass, 3,733 points, registers free
   Register job (placed netlist)    none                                         pass, 31,060 points, 9,123 registers
   Register job (final netlist)     none                                         pass, 31,060 points, 9,123 registers
   Sign-off rtl check               586 of 30,997 points on random cycles        the same 586 points
   ===============================  ===========================================  ===========================================

The register job pairs the 9,109 flip-flops and 14 clock gate latches and took 8 s; the design job took
62 s, both on four threads. The lines of ``make equivalence`` on the placed netlist were:

.. code-block:: text

   equivalence registers: pass, 31060 compare points (67 outputs, 3624 macro pins, 27369 register pins),
     9123 flip-flops and latches, registers paired
   equivalence design: pass, 3733 compare points (67 outputs, 3624 macro pins, 42 register pins),
     9123 flip-flops and latches, registers free

``make equivalence EQUIV_NETLIST=build/flow/6_final.v`` gave the same lines on the final netlist.

3. Failing cases
================

``make equivalence-test`` feeds ``product_x[12]`` of edge 0 from its lower neighbour in a copy of the
placed netlist. Both jobs failed, the register job at that register and the design job at a memory
address pin 1,816 cycles in. Once, by hand, an AND-OR-invert gate six gates before ``product_x[20]`` of
edge 0 was turned into an OR-AND-invert gate; the register job failed at bits 19 to 25 of that
register. That second fault is not kept as a test.

4. Left open
============

The sign-off's note stays, since its rtl check does not take the equivalence job's proof. The register
job takes the word-level netlist's account of register bits that synthesis left out (equal or constant
ones) on trust, and those are covered by the design job alone. Both jobs hold ``scan_en`` low and do not
look for glitches on clocks and resets. CI runs the jobs on the placed netlist only.
