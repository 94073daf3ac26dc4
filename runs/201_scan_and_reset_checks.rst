.. ============================================================================
.. 201_scan_and_reset_checks.rst : scan shift and four-state reset checks
.. ============================================================================

======================================
201 Scan shift and reset checks
======================================

1 Design
========

Sign-off neither traces the scan chains nor simulates the routed netlist from
an unknown start, so two checks of their own do both on the final netlist.
Each takes the netlist as its first argument (``build/flow/final/ccl.v`` by
default), writes only under ``build/checks/``, prints one closing line that
starts with ``check_scan_shift`` or ``check_reset_x`` followed by PASS or
FAIL, and exits 1 on a failure or on a missing input. The commands are given
in the following table.

=============================================================  =============================================
Command                                                        Output
=============================================================  =============================================
``scripts/check_scan_shift.sh [NETLIST] [LAYOUT_LOG]``         ``build/checks/scan/<netlist name>/``
``scripts/check_reset_x.sh [NETLIST]``                         ``build/checks/reset/<netlist name>/``, ``rtl/``
=============================================================  =============================================

Both run the kit's cell and SRAM models, read from the PDK at run time,
through the simulator's netlist hook in tools/. Cells run without their
specify blocks and nothing is given an initial value, so every flop and
memory word starts unknown.

1.1 Scan shift
--------------

``scripts/scan_chains.py`` walks each chain back from its ``scan_out`` port,
through buffers, delay cells and inverters and from each flop's Q to its SCD,
until it reaches a ``scan_in`` port. It fails when a chain ends anywhere but
its own ``scan_in``, inverts its data, shares a flop with another chain, or
differs in length or end flops from the chains that placement reported
(``build/flow/logs/5_place.log`` by default). It counts the flops of the
netlist, taken as every kit cell built on a flop primitive, and fails on
any flop outside the chains and on any latch other than a clock gate.

The testbench ``tests/scan/ccl_scan_tb.sv`` then shifts all eight chains at
once with ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and ``hresetn`` high,
and ``clk`` and ``hclk`` at 40 ns in phase. Each chain gets a walking one, a
walking zero and a random pattern, each 16 bits longer than the longest
chain, followed by random bits that flush the chains. The lone bit sits at
position 8 + 3i in chain i, so that two crossed chains show up as a length
error. The strobe before each rising edge must show the bit that entered
exactly the traced length of cycles earlier, known and not inverted. The
delay of the lone bit is the simulated length, and it must equal the traced
one.

1.2 Reset from an unknown start
-------------------------------

The testbench ``tests/reset/ccl_reset_x_tb.sv`` runs ``clk`` at 10 ns and
``hclk`` at 20 ns, offset by 7 ns. Both resets fall at time 0 and rise after
their minimum lengths from the interface specification, section 6.2, as the
following table gives. ``test_mode`` and ``scan_en`` are 0 and no range word
is offered. ``lbl_ready`` is held low through reset and for 100 ``clk``
cycles after it, so that an output flop without reset holds its unknown value
instead of loading a known one.

===========  ============  ==============================================
Reset        Low           Rising edges of its clock while low
===========  ============  ==============================================
``rst_n``    0 to 40 ns    4 (``clk``), released 5 ns after the last
``hresetn``  0 to 80 ns    4 (``hclk``), released 13 ns after the last
===========  ============  ==============================================

Every control output, ``lbl_data`` and ``hrdata`` are sampled 1 ns after the
resets fall, when both asynchronous resets must have acted, and then at each
falling edge of their own clock until 600 ``clk`` cycles after ``rst_n``
rises (about 300 ``hclk`` cycles). Each sample must be 0 or 1 in every bit. The bus reads every register and two unmapped words in
the first ``hclk`` cycles after ``hresetn``, and again once ``rng_ready`` has
risen, and each read must return its reset value (STATUS as 0 in bits 31:2
at first and as 0x2 later). ``rng_ready`` must rise within 200 ``clk``
cycles, which shows that the configuration snapshot reaches the core from
the unknown start. ``scan_out`` is sampled but excluded, because in
functional use it shows the last flop of each chain, which may be a datapath
flop without reset. The same testbench runs on the RTL.

2 Results on the final netlist
==============================

The netlist was the final one of the current layout (7,430,531 bytes, MD5
``9e482c8a5dbbce96c28945b3e8527d6c``). Both checks pass on it, on four
threads, with the chains of the following table.

=====  ======  =========  ======  ===========================================  ===========================================
Chain  Clock   Traced     Shift   First flop                                   Last flop
=====  ======  =========  ======  ===========================================  ===========================================
0      clk     343        343     ``u_range_input.capture_range[1]``           ``u_range_input.capture_range[11]``
1      clk     343        343     ``u_range_line.s1_col[2]``                   ``u_label_core.u_labeler.stage2[0]``
2      clk     343        343     ``u_range_input.capture_valid``              ``u_label_core.u_labeler.store_col[1]``
3      clk     343        343     ``u_label_core.u_labeler.push_col[4]``       ``u_label_core.u_labeler.push_col[3]``
4      clk     343        343     ``u_label_core.u_labeler.push_row[0]``       ``u_label_core.u_labeler.push_row[1]``
5      clk     343        343     ``u_reset_sync.stage2``                      ``u_label_core.u_table.entry_parent[6]``
6      clk     344        344     ``u_label_core.u_table.entry_seeded``        ``u_label_core.u_resolve.table_write_final[0]``
7      hclk    498        498     ``u_bus.u_ahb_regs.hrdata[28]``              ``u_bus.u_ahb_regs.hresp``
=====  ======  =========  ======  ===========================================  ===========================================

All 2,900 flops of the netlist lie on the chains, and each chain agrees with
the placement report in length and end flops. The five latches are the
``sg13g2_slgcp_1`` clock gates. The shift ran 2,048 cycles, compared 1,550
to 1,705 bits on each chain and found none wrong, unknown or inverted, and
each chain's output stayed unknown for exactly its length. The reset run
ended as the following lines show, with the RTL identical.

::

  output           samples unknown  first unknown (ns)
  rng_ready            604       0  0
  lbl_valid            604       0  0
  lbl_frame_start      604       0  0
  lbl_row_end          604       0  0
  lbl_data             604       0  0
  hreadyout            302       0  0
  hresp                302       0  0
  hrdata               302       0  0
  scan_out             604     604  not required in functional mode
  RESET PASS: known through reset and 600 clk cycles after, rng_ready high from cycle 19

Every register read returned its reset value, and STATUS read 0x2
(CONFIGURED) after ``rng_ready`` rose, 19 ``clk`` cycles after ``rst_n``. In
the RTL ``scan_out`` is tied to 0, so it is known there. The run times,
compilation included, are given in the following table.

========================  =========
Check                     Wall time
========================  =========
``check_scan_shift.sh``   2.7 s
``check_reset_x.sh``      0.7 s
========================  =========

3 Checks shown to fail
======================

``tests/faults/netlist_faults.py NETLIST FOLDER --models ...`` writes the
faulty copies of the final netlist listed in the following table, picking
the chain flops by their traced position. Each copy was given to the check
in the second column and failed it with the lines shown.

=================  =====  ========================================  ======================================================
Fault              Check  Change                                    Failing lines
=================  =====  ========================================  ======================================================
scan input cut     scan   SCD of chain 3 flop 170 tied low          "chain 3 does not start at scan_in[3]: traced back to
                                                                    sg13g2_tielo", "170 of 2900 flops lie on no chain",
                                                                    "chain 3: the lone bit never arrived, the traced
                                                                    length is 173", "944 of 1875 bits wrong"
two flops swapped  scan   SCD of chain 5 flops 100 and 200          "100 of 2900 flops lie on no chain", "chain 5 traced
                          exchanged                                 as 243 flops ..., layout reports 343"
scan enable lost   scan   SCE of chain 2 flop 170 tied low          trace passes, "chain 2: the lone bit took 1341
                                                                    cycles, the traced length is 343", "844 of 1705 bits
                                                                    wrong"
inverted bit       scan   inverter before SCD of chain 6 flop 170   "chain 6 inverts its data (1 inversions)",
                                                                    "chain 6: all 1704 bits arrive inverted"
valid reset        reset  RESET_B of the ``lbl_valid`` flop tied    "lbl_valid unknown in 104 of 604 samples", first
                          high                                      unknown at 1 ns
frame start reset  reset  RESET_B of the ``lbl_frame_start`` flop   "lbl_frame_start unknown in 604 of 604 samples",
                          tied high                                 first unknown at 1 ns
read data reset    reset  RESET_B of the ``hrdata[5]`` flop tied    "hrdata unknown in 6 of 302 samples", first unknown at
                          high                                      1 ns
=================  =====  ========================================  ======================================================

Each closing line read FAIL and each check exited 1. Exchanging two SCD
pins inside one chain closes the stretch between them into a loop, which the
shift alone cannot see, because the shortened chain still shifts as traced.
The lost scan enable is the opposite case, since the trace is intact and
only the shift finds it. A first version of the testbench, with
``lbl_ready`` high throughout and the first sample at the first falling edge,
passed the ``lbl_valid`` fault, because that flop then loads 0 at the first
clock edge inside reset. The RTL run passed throughout, since the faults lie
in the netlist copies only.

4 Limits
========

The shift runs without delays, so hold on the chains is left to the timing
sign-off, and no capture cycle is simulated. Two flops that trade places
with both their inputs and their outputs still form a valid chain, which is
caught only when an end flop moves, because placement reports only the
ends. ``lbl_data`` is checked while the label stream is idle, not during a
frame, and the SRAMs' BIST ports are not exercised.
