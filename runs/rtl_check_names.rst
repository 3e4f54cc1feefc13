Sign-off RTL check: names of the bits of unpacked arrays
=========================================================

The sign-off command's RTL check failed on the final layout of the whole run
of ``84e7bc0`` (the record "Whole sign-off run of the frozen RTL") with
``825 of 16912 registers' next states differ from the RTL``, while the equivalence tool
proved the netlist equal to the RTL. The cause is how synthesis named the
bits of unpacked arrays. Synthesis now names them as the check reads the RTL
(commit ``b22b107``, ``read_rtl -arrays bits`` in ``tools/synth.tcl``). The
RTL is unchanged.

Points before
-------------

``build/signoff/shendi_bef/rtl/points.txt`` of that run:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Count
     - Registers
   * - differs
     - 141
     - ``u_cfg.line_enable[0..7]``, ``u_cfg.xfer_rdata[3]``,
       ``u_rx.line_member``, ``u_rx.forced_set``, and in the TX splitter
       ``pair_value``, ``pair_valid``, ``group_usable`` and
       ``g_charge[..].value``
   * - unmatched (they differ, but only through registers without a partner)
     - 684
     - plain vectors, generate-block registers and single flags of
       ``u_tx.u_ingress`` and ``u_tx.u_splitter``, such as ``end_abort[7]``,
       ``g_group[..].number`` and ``g_position[..].left``; 16 bits of the
       line encoders' ``q_go``
   * - only in the RTL
     - 374
     - bits of unpacked arrays counted over the whole array, such as
       ``u_tx.u_ingress.age[17]``; two more are ``u_rx.u_reseq.filled_sum``,
       which synthesis removes as unread
   * - only in the final netlist
     - 372
     - the same arrays named by element, such as ``u_tx.u_ingress.age[0][0]``:
       ``age``, ``age_group``, ``group_slots``, and ``promised``,
       ``fq_line``, ``cf_line``, ``first_line``, ``last_line``, ``nx_line``,
       ``part_count``, ``fq_*``, ``desc_reserved`` and ``pair_index`` of the
       splitter
   * - undecided
     - 1,372
     - GHASH accumulators and operands, AES state bits, the key expansion,
       the RX event backlogs; undecided points alone do not fail the check

The 825 of the failure are the 141 differing and the 684 unmatched registers.
The earlier record read the 746 as registers of the RTL without a partner and
the 684 as such registers of the netlist; they are 374 and 372 registers
without a partner and 684 unmatched ones.

How each side names the bits
----------------------------

The check reads the RTL with Yosys and ``read_slang`` (its read script is
``read.ys`` in each folder under ``build/signoff/shendi_bef/rtl/``;
``read_verilog`` stops at ``rtl/aes_round.sv:12`` with ``syntax error,
unexpected '{'``). ``signoff help logic`` says that it compares register by
register and that flip-flops should keep their names. In Yosys with slang an
unpacked array that is no memory becomes one vector whose bits count over
the whole array with element 0 at the top: of ``logic [2:0] age [8]``,
element 0 is ``age[21]`` to ``age[23]``, and of ``logic line_enable [8]``,
element 0 is ``line_enable[7]``. Yosys's log of the RTL shows it: ``Adding
EN signal on $driver$line_enable[0] ($adff) ... (D = \cfg_bit, Q =
\line_enable [7])``. A memory (an array without reset written at a run-time
index) is named by row and bit (``slot_data[0][0]``). Synthesis named every
unpacked array by element (``age[0][0]``, ``line_enable[0]``), its default.

The small case
--------------

``tests/rtl_names`` holds a small design, ``rtl/tiny.sv``, with

- ``logic [2:0] age [8]``, reset whole, shifted and written at a run-time
  index, as in ``tx_ingress``;
- ``logic [7:0] end_abort``, set and cleared per bit at a run-time index;
- ``logic line_enable [8]`` written in a generate loop as in ``cfg_regs``,
  and a plain ``line_member`` register that reads it, as in ``rx_path``;
- registers in a generate loop, ``g_group[g].number``, as in the splitter;
- writes that wait for a 16-bit key, so that random inputs seldom reach
  them, as the design's registers wait for a bus transfer or a frame;
- the function ``xtime`` of ``aes_round.sv`` (so that only ``read_slang``
  reads it, as on the design), a data register without reset, a three-state
  machine, a memory without reset (``slot_data``) and a pipeline of words at
  constant indexes without reset (``read_sel``, as in ``mbist_bus``).

``tools/rtl_names_case.sh BUILD NAMING`` synthesizes it with the block's
synthesis settings and the naming of array bits given (``words``, the
default, or ``bits``), places it (``flow/netlist_def.tcl``) and runs
``signoff run signoff/tiny.toml --only rtl`` from ``tests/rtl_names``:

.. list-table::
   :header-rows: 1

   * - Naming
     - RTL check
   * - ``words``, by element (as before)
     - FAIL, registers: ``16 of 130 registers' next states differ from the
       RTL: line_enable[0], line_enable[1], line_enable[2], line_enable[3],
       line_enable[4] and 11 more``; ``points.txt``: ``line_enable[0]`` to
       ``[7]`` and ``line_member[0]`` to ``[7]``
   * - ``bits``
     - PASS, 5 of 5 items, 130 of 130 registers' next states proved

With names by element, the netlist's ``line_enable[0]`` stands for the RTL's
element 0, whose bit the check's reading calls ``line_enable[7]``, so these
registers and ``line_member``, which reads them, are reported as differing.
The command is not shown wrong by the small case: its report follows from
the names, as ``signoff help logic`` leads one to expect.

Diagnosis
---------

Synthesis named the bits of unpacked arrays by element, and the check's
reading of the RTL names them by their place in one flattened vector with
element 0 at the top. The arrays' bits of ``tx_ingress`` and
``tx_splitter`` therefore had no partner of the same name, and those whose
names exist on both sides with another meaning (``line_enable``) paired with
another element. What reads them either differs (``line_member``,
``forced_set``, ``xfer_rdata[3]``, and in the splitter ``group_usable``,
``g_charge[..].value`` and ``pair_value``, whose rows are named alike on both
sides but hold what the charges give) or is unmatched (``end_abort`` and the
generate blocks' registers, which read the unpaired ``age`` bits and the
like). No register was moved by synthesis: in both syntheses every one of
the 17,280 flip-flops of the source is kept (14 unread bits removed), with
the same polarities, so nothing goes under ``[[retimed]]``.

Fix
---

``tools/synth.tcl`` reads the RTL with ``read_rtl -arrays bits`` (commit
``b22b107``), the naming that the synthesis tool documents as that of Yosys
with slang. Function is unchanged; only names change: 2,875
flip-flop instances were renamed, among them registers that drive a
module's output port, which now take the port's name
(``u_crypto.u_key_expand.done`` is ``u_crypto.u_key_expand.inst_done``), as
in the check's reading, where both names are on the net. No file of the
flow, the constraints, the benches or the sign-off configuration names a
renamed register; the registers named under ``[[crossing]]`` keep their
names.

Figures after
-------------

``make synth`` in a fresh build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``84e7bc0``)
     - After (``b22b107``)
   * - standard cells (without buffers)
     - 96,458 (91,920)
     - 95,791 (91,579)
   * - flops
     - 17,280
     - 17,280
   * - area, macros included (standard cells)
     - 2,730,666 um2 (1,608,588)
     - 2,723,925 um2 (1,602,433)
   * - slack, ideal clocks and fan-out wires
     - -1.527 ns (TNS -356.6 ns)
     - -1.794 ns (TNS -509.7 ns)
   * - clock met by the layout estimate (FLOW-040)
     - 0.23 ns to spare
     - 0.19 ns to spare
   * - flip-flops of the netlist without a register of that name in the
       check's reading of the RTL
     - 1,588
     - 8 (``u_mbist.read_sel`` rows 1 and 2)

The last row compares the flip-flops' instance names (less the ``$_DFF..``
suffix) and Q-net names with the register names that Yosys with
``read_slang`` gives the frozen RTL.

``make equivalence-synth``: ``Verdict: EQUIVALENT (exit 0)``, registers
free, ``scan_en`` at 0, 10 boxes compared at their pins, in about 10
minutes.

RTL check on the synthesized netlist: the check reads the netlist from
``files.def``, and the build has no layout of the new synthesis, so a copy
of ``signoff/shendi_bef.toml`` (``build/signoff_synth.toml``, name
``shendi_bef``, ``def`` set to ``build/floorplan/floorplan.def`` of ``make
floorplan``, nothing else changed) was run with ``signoff run
build/signoff_synth.toml --only rtl -j 4 --out build/so_rtl``.

It ran 808 s (the check on the final layout had run 4,473 s) and passed
every item of its own; what failed was the pending row, which nothing failed
under any more::

   FAIL  rtl          7 of 8 items passed, 808 s
           pass ports: the same port bits as the RTL
           pass outputs: 221 of 221 outputs proved equal to the RTL
           pass registers: 17229 of 17280 registers' next states proved equal to the RTL
           pass clocks: 17280 of 17280 registers' clocks and edges proved equal to the RTL
           pass resets: 17280 of 17280 registers' resets and sets proved equal to the RTL
           pass macros: 2962 of 2962 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           fail pending/registers: nothing fails under the pending row shendi_bef:rtl:registers: remove the row
           note: not a full proof: 51 of 55023 compare points rest on 20000 random cycles (u_tx.u_ingress.commit_group[0], u_tx.u_ingress.commit_group[1], u_tx.u_ingress.issue_tag and 48 more)

.. list-table::
   :header-rows: 1

   * - ``points.txt``
     - Final layout of ``84e7bc0``
     - Synthesis of ``b22b107``
   * - differs
     - 141
     - 0
   * - unmatched
     - 684
     - 0
   * - only in the RTL
     - 374
     - 2 (``u_rx.u_reseq.filled_sum``, removed as unread)
   * - only in the netlist
     - 372
     - 0
   * - undecided
     - 1,372
     - 51: ``u_tx.u_splitter.promised`` (32 bits) and ``deal_product`` (15,
       the multiplier's product), ``u_tx.u_ingress.commit_group`` (2),
       ``issue_tag`` and ``pipe_clear``; 0 differences in the random runs

The GHASH, AES and key expansion points that were undecided are proved now
that their neighbours pair. The eight joined ``read_sel`` bits were paired by
behaviour and are proved. The pending row ``shendi_bef:rtl:registers`` is
removed (commit of this record): a whole run rebuilds the layout from this
synthesis, whose stages keep the flip-flops' names (the final netlist of
``84e7bc0`` had synthesis's names), and there the row would fail as it did
here.

With the row removed, the same command (``--out build/so_rtl2``) passed::

   PASS  rtl          7 of 7 items passed, 757 s
   SIGNOFF PARTIAL shendi_bef (not signed off): 1 passed; not run: lock, design, ...

with the same items, figures and note as above.

The check has not been run on a final layout of this synthesis: the layout
stages and a whole sign-off run have to be made again from ``b22b107``.
Synthesis's own timing estimate moved from 0.23 to 0.19 ns to spare, so the
layout's closure may differ from run H.
