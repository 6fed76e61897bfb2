Flat timing, run 2
==================

The flat timing of the assembly by path group and placement, the bank port
budgets set from it, and the tap report, from ``make port-budgets flat-timing
tap-report flat-faults`` at commit c79a84c. The inputs were the routed top of
19:42 with the flow's extraction (``6_final``) and the bank with sign-off's
extraction from the bank's sign-off run that ended at 22:02, read with
``-path`` for each of ``u_bank_0`` to ``u_bank_7``. Each mode and corner ran in
a session of its own on four threads, in 15 to 17 s and 1.1 GB. The top will
be laid out again, so these figures are not final.

.. list-table:: Slack
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +110.7
     - +33.5
   * - func
     - FF
     - +328.8
     - +10.6
   * - shift
     - SS
     - +884.6
     - +33.5
   * - shift
     - FF
     - +1,038.9
     - +10.6

TNS was 0 in all four. The worst setup endpoint is a stash clock gate's enable
inside a bank, which the groups below leave out, since they count register and
macro data pins only.

Path groups
-----------

.. list-table:: Worst path of each group, setup in func at SS and hold in func at FF
   :header-rows: 1
   :widths: 22 10 34 10 34

   * - Group
     - Setup (ps)
     - Path
     - Hold (ps)
     - Path
   * - inside a bank
     - +120.4
     - ``u_bank_0/bucket_word[182]`` to the bucket RAM's ``wd_in[66]``
     - +10.6
     - ``u_bank_0/u_count.last_data[9]`` to ``last_data[15]`` (scan)
   * - inside the spine
     - +164.0
     - ``core_rst_n`` to ``lookup_trail[7][3]``
     - +15.4
     - ``u_seed_sync.acknowledge`` to its request synchronizer (scan)
   * - spine to bank
     - +572.5
     - column 0 ``upd_data_out[31]`` to ``u_bank_4``
     - +75.5
     - column 2 ``lkup_key_out[18]`` to ``u_bank_6``
   * - bank to spine
     - +487.3
     - ``u_bank_4/init_done`` to column 0
     - +60.6
     - ``u_bank_2/dec_credit`` to column 2
   * - bank to bank, release chain
     - +531.0
     - ``u_bank_0`` release buffer to ``u_bank_4``
     - +91.6
     - ``u_bank_5`` pass valid to ``u_bank_6``
   * - bank to bank, ring
     - +9,281.0
     - ``u_bank_0`` ring out to ``u_bank_4``
     - +95.4
     - ``u_bank_2`` ring out to ``u_bank_1``
   * - port to register
     - +144.3
     - ``u_bank_4`` to ``scan_out[8]``
     - +11.4
     - ``lkup_req_lpn[14]`` to its port register

In ``shift`` the same hold paths are the worst ones, with the same slack, and
setup has 884.6 ps or more. Each of the eight placements meets setup and hold
in both modes and at both corners on the paths into it and out of it. The
least are +211.3 ps of setup into ``u_bank_4`` and +144.3 ps out of it (func,
SS), and +32.0 ps of hold into ``u_bank_2`` (from ``scan_in[5]``) and +60.6 ps
out of ``u_bank_0`` and ``u_bank_2`` (func, FF).

Clock taps
----------

.. list-table:: Tap report
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - tap arrival spread
     - 1.5 ps
     - 0.9 ps
     - 25 ps
   * - insertion
     - 448.2 ps
     - 248.8 ps
     - 595 ps
   * - skew across both levels
     - 32.4 ps
     - 19.9 ps
     - 100 ps
   * - hold, bank to bank
     - +195.4 ps
     - +91.6 ps
     -
   * - hold, spine to bank
     - +170.4 ps
     - +75.5 ps
     -
   * - hold, bank to spine
     - +135.0 ps
     - +60.6 ps
     -

The taps arrive at 128.7 to 130.1 ps (early) and 149.0 to 150.7 ps (late) at
SS. The spine's registers take the clock at 409.8 to 417.8 ps at SS, about
20 ps after the mean of a bank's registers (392.5 to 394.1 ps). The spine's
local trees are balanced against the bank's insertion as its Liberty view
gives it (279 to 293 ps), and in flat timing a bank's registers sit about
253 ps after their tap.

Port budgets
------------

The budgets are derived in the integration notes ("Bank port budgets"). Most
ports keep the starting budget, because the bank's sign-off configuration
holds ``-max`` at 470 ps on ``clk`` in ``func`` and 4,000 ps otherwise and
``-min`` at 0 or below, and the flat timing asks for less. These changed:

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Before (ps)
     - After (ps)
     - Largest or smallest outside delay (ps)
   * - update, ``-max``
     - func
     - 470
     - 500
     - 450.0 at ``u_bank_4``
   * - release chain in, ``-max``
     - func
     - 470
     - 540
     - 486.9 at ``u_bank_4``
   * - scan chain 0 in and out, ``-max``
     - func
     - 470
     - 875 and 855
     - 821.2 and 801.8 at ``u_bank_4``
   * - scan ports, ``-max``
     - shift
     - 4,000
     - 5,325 to 5,625
     - 5,271.8 to 5,573.4
   * - result, credits, status, release chain out, ``-min``
     - both
     - 0
     - -25, -15, -50, -35
     - 0.0, 10.0, -21.5, -9.1

The readback of the bank's constraints gave 412 port delays as budgeted in
``func``, ``shift`` and layout. OpenSTA and synthesis read the same
constraints with the budgets in ``shift`` (4,000 ps on ``lkup_valid``, a
required time of 4,640 ps at ``scan_out[0]``), and sign-off's early check of
the bank passed its constraint checks (sdc 21 of 21, in
``build/budgets-dev/early``).

Bad inputs
----------

``make flat-faults`` failed every bad input, as it must: a missing bank SPEF,
a netlist without ``u_bank_5``, shift clocks at 1 GHz, a report without its
boundary section, a report without its ring group, a path into ``u_bank_6``
at -5 ps of hold, one tap 40 ps late, a specification without the clock
budget, port sets without ``lkup_key``, update pins with 300 ps of room in one
placement, ``chain_in_valid`` without a setup path in ``u_bank_5``, and
constraints that take the ``func`` budgets in ``shift``.

Not done
--------

The bank has not been signed off against these budgets, and its layout has not
been built with them. Its sign-off run that ended at 22:02 timed the starting
budgets (its timing sessions read the constraints by 21:49), but its record
holds the hash of the new ``constraints/rru_bank.sdc``. The flat timing's hold
room at the bank's side is thin at ``cnt_high`` and ``slot_req`` against the
status ``-min`` of -50 ps (0.4 ps before the bank's 8 ps of hold uncertainty),
so the bank's own timing may ask for hold repair there.
