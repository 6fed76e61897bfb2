Top sign-off, run 1
===================

The first whole sign-off run of the top, on the routed top of
``runs/top-route-1`` (layout scripts of commit e2528ad, RTL frozen at commit
517a1e8) with the eight banks from the bank's hand-off views. It ran from a
copy of ``signoff/rru_top.toml`` whose ``[files]`` name the routed DEF and the
merged GDS, on six cores, and took 66 minutes, most of it in the DRC deck
(226 windows).

Verdict: SIGNOFF FAIL. The checks, as ``report.json`` gives them::

    PASS   lock         0 s
    PASS   design       54 s
    PASS   bench        455 s
    PASS   coverage     486 s
    PASS   mutants      2223 s
    FAIL   gatesim      463 s
    PASS   size         41 s
    PASS   equiv        64 s
    PASS   rtl          236 s
    FAIL   structure    43 s
    FAIL   crossings    408 s
    N/A    frozen       0 s
    PASS   placement    79 s
    PASS   macros       434 s
    PASS   grid         188 s
    PASS   routing      329 s
    N/A    antenna      18 s
    PASS   power        478 s
    FAIL   ir           630 s
    PASS   drc          3982 s
    PASS   lvs          749 s
    PASS   corners      70 s
    PASS   parasitics   68 s
    PASS   slack        71 s
    PASS   clocks       326 s
    PASS   electrical   69 s
    PASS   sdc          407 s
    PASS   constrained  329 s
    PASS   exceptions   329 s
    N/A    rebuilt      0 s
    FAIL   levels       0 s
    PASS   goals        0 s
    N/A    faults       0 s
    ERROR  record       0 s

Main figures: setup slack +146.7 ps (func, SS), hold slack +10.4 ps (func and
shift, FF), clock latency 391 ps and skew 64 ps over the top's own registers,
port skew 37.6 ps, 3,784 cells after synthesis, 9,656 placed cells
(1,268 um²), and 308.6 mW on the workload, of which 302.7 mW are the eight
banks at their own run's power.

What failed, and what follows
-----------------------------

``structure`` and ``crossings`` failed on the configuration, not the design:
bits 77 to 75 of ``upd_data``, which the interface leaves unused, were not
listed as unread inputs, and the seed handshake, ``bad_op`` and the two reset
synchronizers had no ``[[crossing]]`` entries. Both are listed now in
``signoff/rru_top.toml``.

``levels`` read the bank's report under ``build/signoff/rru_bank``, which a
stopped run had left as FAIL at that time. The bank's whole run is being
repeated there.

``record`` has no row for the top yet, since no top run has passed.

``ir`` failed::

    drop/VDD  5.0336 % (at most 1.5), 35.2 mV at u_bank_3 (403.752, 56.754)
    drop/VSS  4.9944 % (at most 1.5), 35 mV at u_bank_7 (404.256, 180.193)

The worst drop is at the east column of banks, fed over the top's M9 pin
shapes. The banks draw 37.8 mW each through the M8 and M9 strap pairs and
the via stacks to their M5 pins. The grid above the banks needs more strap
width or more stacks per bank before the top meets its 1.5% share. This is
open.

``gatesim`` failed in every run but ``workload`` and ``descriptor`` and
``release``, on both the synthesized and the routed netlist of the top, from
every start state, always on the configuration ring::

    ring_out a4 at ring cycle 99, expected a8

The header came back with its hop count decreased 13 times instead of 9, and
data bytes arrive shifted, as if the ring held four more node stages. The RTL
passes every run, the bank's own gate-level runs pass, the top's placed
netlist is proved equal to the RTL with the clock rule off, and the netlist
joins the banks' ring ports in the right order (checked by reading
``synth.v``). The cause is not found yet, and it is open.
