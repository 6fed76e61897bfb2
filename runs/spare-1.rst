spare-1: spare groups in release 1.3's layout, from one group to both levels
=============================================================================

Release 1.4 lays release 1.3 out again with spare groups at both levels
("Kilwinning-RRU specification, Spare cells"). This record follows the
layouts in the build of commits 853d5e2 to 8cd14ff, each run named after the
change it tested. Every layout ran the stock stages with 8 threads and took
about two minutes a level to a routed database. Release 1.3's figures come from
its build beside these (the whole sign-off build of 903d0c2), read the same
way.

One group first (run spare-trial)
---------------------------------

The bank got a single group beside the queue. Its clock gate went onto
``clk`` before the tree, and the tree builder gave it a leaf buffer of its own
(``clkbuf_leaf_52_clk``). Sign-off passed every check but ``record``, which
had no row yet, with setup +42.0 ps and hold +14.3 ps, and ``frozen`` kept
ports, pins, pin order and outline against release 1.3's routed DEF. The
project's own checks did not pass at first. Scan shift counted the group's two
flops into chain 0 and expected 4,167 shifts where the pattern came out after
4,165::

    MISS  chain 0 on clk: 4167 flops, 113 of 256 bits intact after 4167 shifts, the pattern comes out after 4165 shifts

The placed-design check read the two flops as unclocked (the timer takes a
gate with its enables tied low as closed) and off the chains. All three checks
now count a flop named ``spare_g*`` whose SE a tie holds apart, and every other
flop still has to be on a chain. Scan shift then passed on both chains.

Every group, first layout (run spare-1)
---------------------------------------

With 22 groups in the bank and 9 in the top, the bank's detailed route left
one violation, which sign-off's routing check failed::

    fail rules/Metal_Spacing/M4: 1 ... _06488_ and inst:u_desc.g_regfile[0].u_regfile.u_macro at 48.678 21.708 um

The net runs from above the channel between the descriptor regfiles down to
``raddr_in[6]`` of both, and a grid group stood in the channel 1.44 um from
regfile 0's pin edge, in the way of the pins' escape. Groups now keep 3 um
clear of every macro's pin edge, and fill four rows of at most 2.7 um so that
one still fits between the west SRAM's pin band and the count regfile, where
the grid needs it.

The same layout showed two changes in the bank's clock and hold cells. The
tree builder made 343 buffers with 266 leaves, against 252 and 200 in release
1.3. With the spare gates held off the tree in a copy of the same placement it
made 340 and 263, so the gates cost three buffers and the rest follows the
placement: the leaves now meet the builder's slew target of 37.5 ps (37.3 ps
largest at a register, against 46.1 ps). The hold repair on the extracted
routes then added 666 hold cells for a single end 0.2 ps under its 10 ps
margin, because it pads every end that meets the margin narrowly as well.

Pins cleared (run spare-2)
--------------------------

With the pin clearance the bank routed clean, but the routed hold repair added
662 cells for an end 1.2 ps under the margin. Release 1.3's bank had needed no
routed repair at all, and release 1.0's had taken 660 cells the same way. The
spare variant's bank now limits that repair to the ends that miss
(``ROUTE_HOLD_MISSED_ONLY``, ``-hold_missed_only``). Releases 1.0 to 1.3 keep
the repair as it was, and so does the spare variant's top since its first
release build (run release-1.4).

Both levels signed off (run spare-3)
------------------------------------

The routed repair then added one hold cell in the bank and four in the top,
where both levels mended only the missing ends.
Both levels passed sign-off (the ``record`` rows written in the development
build, not committed), and so did every own check of the derivative run on
the new layouts. Flat timing first stopped on the spare flops, which carry no
clock arrival behind their closed gates; the bank references and the tap
report now leave them out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.3
     - spare-1
     - spare-3
   * - bank setup and hold, sign-off
     - +18.8, +10.1 ps
     - +34.9, +12.0 ps
     - +34.7, +8.9 ps
   * - top setup and hold, sign-off
     - +142.3, +15.2 ps
     - not run
     - +118.9, +9.8 ps
   * - flat setup (SS) and hold (FF)
     - +87.1, +10.0 ps
     - not run
     - +34.0, +9.8 ps
   * - bank hold cells (routed repair)
     - 1,534 (0)
     - 2,018 (666)
     - 1,573 (1)
   * - bank clock buffers (leaves)
     - 252 (200)
     - 343 (266)
     - not read
   * - bank global-route overflow
     - 7
     - 5
     - 5
   * - bank power, sign-off
     - 37.97 mW
     - 38.03 mW
     - 37.81 mW

The bank's worst internal path in flat timing fell from +87.1 ps to +34.0 ps.
It ends at ``u_count.high_counts[9]`` in both, from the count regfile's output
in release 1.3 and now from ``u_count.last_valid``, whose leaf is 61 ps later
than the capture register's on a tree one level deeper (seven levels against
six). The bank's worst sign-off item stays the scan input into its first chain
flop, now at +34.7 ps against +18.8 ps. The spare flops are clocked within the
spread of the registers of their clock (``make spare-clock-report``): at SS
244.5 to 256.4 ps against 243.9 to 287.5 ps in the bank, 433.0 to 441.1 ps
against a mean of 434.6 ps on the top's ``clk``.

Review fixes (run spare-4)
--------------------------

The second review of the section (design review P1 to P8) added a group on
``ring_clk`` at the bank's ring node and four groups on ``clk`` within 30 um of
every sizing place (the bank's queue, count logic and chain ends, the top's
credit and release logic). That gave 23 groups in the bank and 14 in the top.
Both levels routed clean, the routed repair added one hold cell in the bank
and four in the top, and the bank's overflow was 11 edges. The tree builder
made 396 buffers with 327 leaves in the bank. The spare checks passed on both
levels. Sign-off of this layout is the release's run (run release-1.4).
