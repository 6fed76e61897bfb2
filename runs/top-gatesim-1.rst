Top gate-level runs, debug 1
============================

Sign-off's ``gatesim`` check failed nine of the twelve bench runs on the top's
synthesized netlist (``synth.v`` of 19:10) and on its routed netlist
(``6_final.v`` of 19:42), from all four start states, with the banks as their
RTL. We repeated it with ``signoff run signoff/rru_top.toml --only gatesim
--out build/gatesim-dbg/run -j 4`` and got the same result (6 of 24 items
passed, ``test=ring`` failing with ``ring_out a4 at ring cycle 99, expected
a8``). The testbench and design file were those of the work tree at that time,
which held bench changes not yet committed.

First difference
----------------

We rebuilt ``test=ring`` (seed 1) from sign-off's command lines in our own
folder, once on the synthesized netlist and once on the RTL, with a probe that
prints the ring registers 1 ns after every ``ring_clk`` edge. Apart from the
first two edges, before the ring reset has acted, both runs agree at every edge
up to 88. At edge 89 (the bench's ring cycle 89) the top's node takes a read
header for bank 3 (``ring_in`` 81, hop 1), and the two runs part:

.. code-block:: text

   edge  ring_in  top node  bank 3  bank 2  bank 1  ...  ring_out
   RTL
   89    81       80        00      00      05           00
   90    00       00        af      00      00           a7
   netlist
   89    81       ac        00      00      05           00
   90    00       00        ab      00      00           a7

The netlist's node sets the served bit and leaves hop 12 instead of 0, and it
then replaces the read's data byte with its own register. The eight banks
decrement the header eight more times, so it leaves the ring as ``a4``.
Every header the node passes follows one rule. Hop counts 1 to 7 come out
served, with bits 3 and 2 set, and 9 to 15 unserved, with bit 3 clear and bit 2
set. Bits 1 and 0 are those of hop - 1 in both. This is the node's logic with
``ring_in[2:0]`` read as 0 in its hop-zero and borrow terms.

Cause
-----

Two gates of the top's ring node read nothing but the port ``ring_in``:
``_05621_`` (``ring_in[1] | ring_in[0]``) and ``_05622_`` (that OR with
``ring_in[2]``). In the model that Verilator 5.046 builds for the bench, both
are computed only in the settle function (``_stl_sequent``) and never again.
No other gate output of either netlist's model is left like this. A probe on the two nets,
4.9 ns after each falling ring edge, read 0 in all 2,531 samples, while
``ring_in`` held 81, 05 and others. The bench writes ``ring_in`` from a class
through its virtual interface. Verilator makes a trigger for that member, but
these two gates are not evaluated on it. In the RTL the same terms are folded into the
node's flops, which read ``ring_in`` at the edge, so the RTL passes.

The netlist is right. The cone of ``u_ring_node.ring_out[5]`` in ``synth.v``
is the RTL's ``header && here``, and two reruns show the logic at work:

* In Verilator, with ``rru_tb`` changed (in our folder only) to drive the
  DUT's ``ring_in`` from a module variable set right after
  ``bench.ring_drive()``, all 48 runs passed on each netlist with sign-off's
  command lines, and the 12 RTL runs passed.
* ``make check-gatesim-top`` runs the same bench on each top netlist with the
  banks as their final netlist, four-state from X, in the team's simulator
  (``tools/README.rst``). It passed 24 of 24 runs.

The start state does not matter, since the two nets are stale from every start.
Nor is this an ordering at the boundary between the netlist and the banks'
RTL: ``ring_clk`` reaches the top's ring flops in ``synth.v`` without a buffer
or gate, the banks' ring registers matched the RTL run until the top's node sent
them a different header, and each bank then decremented it by one as in the
RTL. The difference is inside the top.

A small bench of our own with a class-driven input and the same netlist style
did not show the fault, so we have no short reproduction for Verilator.

Timing on these paths
---------------------

OpenSTA on ``6_final.v`` with the flow's ``6_final.spef``, mode ``func``,
propagated clocks, and the ``ring_in`` delays taken against the mean
``ring_clk`` arrival as the constraints do:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``ring_in`` to the top's ring node, worst
     - +4268.7
     - +4617.2
     - +51.0
     - +14.7
   * - through ``_05621_`` or ``_05622_``, worst
     - +4277.8
     - +4634.9
     - +147.1
     - +63.5

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized top
     - Routed top
   * - sign-off ``gatesim`` (Verilator, banks as RTL, 4 starts)
     - 3 of 12 runs pass
     - 3 of 12 runs pass
   * - the same command lines, ``ring_in`` from a module variable
     - 48 of 48 pass
     - 48 of 48 pass
   * - ``make check-gatesim-top`` (banks as final netlist, from X)
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``make check-gatesim-fault`` (``ring_out[5]`` and ``[6]`` inputs
       swapped)
     - fails, ``ring_out c7 at ring cycle 50, expected a7``
     -

Nothing in the design was changed. Not checked: the own check starts from X
only, not from sign-off's random and all-ones starts, and the banks' netlists
were not run in Verilator. The bench changed under these runs (the design
file's run names gained ``+delete_after_drop`` and others between the sign-off
rerun and the own check), and each result holds for the bench it ran with.

Fix
---

The testbench now drives the top's ``ring_in`` from a module variable that it
sets right after the bench's ring step on each falling edge of ``ring_clk``
(commit 019a77b). With it, ``signoff run signoff/rru_top.toml --only gatesim``
passes every run on both netlists from all four starts
(``build/tb-ringfix/gatesim``), the RTL bench still passes its 12 runs, and the
row ``rru_top:gatesim`` is gone from the pending list. The own check stays in
``make check-faults`` and ``make signoff`` as a second view with the banks as
netlists.
