Control units
=============

The control units hold the register file and its bus, the packet-number store
and the memory BIST bus. The register file ``cfg_regs`` lies in ``clk_core``
and is reached from the AHB-Lite slave ``ahb_slave`` in ``clk_fabric`` through
a four-phase request and acknowledge handshake. ``pn_store`` owns the
packet-number RAM ``pn``. ``mbist_bus`` registers the BIST bus, enables one of
the 15 macro ports and returns read data. The registers, the AHB rules, the
key commands and the BIST timing seen at the ports are those of the
specification (Shendi-BEF interface, sections Registers, Clocks, resets and
test). This section describes how they are built.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Clock
     - Function
   * - ``ahb_slave``
     - fabric
     - AHB-Lite slave, request side of the crossing, view of the core reset
   * - ``cfg_regs``
     - core
     - acknowledge side of the crossing, registers, counters, interrupt,
       line costs, key command sequence, view of the fabric reset
   * - ``reset_level_sync``
     - either
     - brings the in-reset level of the other domain into its own clock
   * - ``pn_store``
     - core
     - packet-number RAM (``u_ram``, ``sram_pn``), increment, replay check,
       arbitration, exhausted bits
   * - ``mbist_bus``
     - core
     - BIST bus register, port enables, read-data return

Register crossing
-----------------

Each AHB transfer is carried to the core by one handshake. The slave holds the
address, direction and write data in registers that have no reset, raises
``xfer_req``, and waits for ``xfer_ack``. The core copies the transfer into its
own registers once, when it sees the request, performs it in the following
cycle and returns the read data and an error flag in registers that also have
no reset. A reset of one domain therefore never changes an address, data word
or response that the other domain may be sampling. The slave takes no address
phase while it is in reset, although ``hreadyout`` is high then, so its
registers keep the transfer that a fabric reset cuts.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Signal
     - Driven in
     - Reset
     - Meaning
   * - ``xfer_req``
     - fabric
     - 0
     - a transfer is offered, until the acknowledge or a core reset is seen
   * - ``xfer_write``, ``xfer_addr``, ``xfer_wdata``
     - fabric
     - none
     - direction, word address (``haddr[11:2]``) and write data, stable from
       the request until the acknowledge is seen, and through a fabric reset
   * - ``xfer_ack``
     - core
     - 0
     - the transfer was performed, until the request is seen low
   * - ``xfer_err``, ``xfer_rdata``
     - core
     - none
     - response of the last transfer, stable while ``xfer_ack`` is high

Each level crosses through ``sync2``. The in-reset level of each domain reaches
the other through ``reset_level_sync``: a capture flop that the other domain's
reset sets asynchronously, followed by two plain flops. A reset pulse shorter
than a clock period still sets the capture flop and is seen for at least one
cycle. These three flops are not cleared by the reset of their own domain, so
a fabric reset does not hide a core reset from the slave, and the reverse.

Sequence
~~~~~~~~

A read or write without contention runs as follows. Edges f0, f1 and so on
are rising edges of ``clk_fabric``, c0 is the first rising edge of
``clk_core`` after f1.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Action
   * - f0
     - The address phase is taken. ``xfer_addr`` and ``xfer_write`` are
       loaded and ``hreadyout`` falls (state ``DATA``).
   * - f1
     - ``xfer_wdata`` is loaded from ``hwdata``. With the acknowledge seen
       low, ``xfer_req`` rises (state ``WAIT``).
   * - c0, c1
     - The request passes the core's synchronizer.
   * - c2
     - The core copies address, direction and data (``access`` set).
   * - c3
     - The register is written or read, and ``xfer_rdata``, ``xfer_err`` and
       ``xfer_ack`` are loaded.
   * - next two fabric edges
     - The acknowledge passes the slave's synchronizer.
   * - following fabric edge
     - ``hrdata`` is loaded and ``xfer_req`` falls. For OKAY ``hreadyout``
       rises and the transfer completes in the next cycle. For ERROR the
       two-cycle response starts (``ERROR1``, ``ERROR2``).
   * - afterwards
     - The core sees the request low and clears ``xfer_ack``, then the slave
       sees the acknowledge low. A transfer taken meanwhile waits in state ``REST``
       before it raises its request.

The data phase of an OKAY transfer takes 6 to 8 fabric cycles in the unit
bench, counting the completing cycle.

Responses
~~~~~~~~~

The slave ends a transfer with ERROR without crossing when ``hsize`` is not 2,
``haddr[1:0]`` is not 0, or the core is seen in reset at the address phase. It
also ends the pending transfer with ERROR, and drops its request, as soon as
the core is seen in reset in states ``DATA``, ``REST`` or ``WAIT``. The core
reset wins over an acknowledge seen in the same cycle. The core returns
``xfer_err`` for an offset outside the register table (``068`` to ``07C``,
``0B4`` and above), for a ``FRAG_SIZE`` write whose 32-bit value is outside 64
to 89, for a ``TX_TIMEOUT`` or ``RX_LOSS_TIMER`` write whose bits 19:0 are 0,
and for the ``KEY_CMD`` writes that the specification refuses. A transfer that
ends with ERROR in the core changes nothing. IDLE and BUSY transfers get the
zero-wait OKAY response, and SEQ is treated as NONSEQ.

Register file
-------------

``cfg_regs`` holds the registers of the specification. The event inputs are
registered before they reach the counters and status bits, so a counter or
status bit changes two cycles after its event pulse. A register read in the
cycle of an update returns the value before it, and a status set wins over a
clear written in the same cycle. ``ahb_irq`` is registered from
``IRQ_STATUS & IRQ_ENABLE``.

.. list-table:: ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - tx_discard
     - ``tx_events[1]``
   * - 1
     - tx_abort
     - ``tx_events[2]``
   * - 2
     - tx_exhausted
     - ``tx_events[3]``
   * - 3
     - tx_line_timeout
     - ``tx_events[4]``
   * - 4
     - rx_tag_fail
     - ``rx_events[1]``
   * - 5
     - rx_replay
     - ``rx_events[2]``
   * - 6
     - rx_lost
     - ``rx_events[4]``
   * - 7
     - key_done
     - end of a key command

.. list-table:: Counters
   :header-rows: 1

   * - Offset
     - Counter
     - Event
   * - 080 to 090
     - ``TX_FRAMES``, ``TX_DISCARDS``, ``TX_ABORTS``, ``TX_EXHAUSTED_DROPS``,
       ``TX_LINE_TIMEOUTS``
     - ``tx_events[0]`` to ``tx_events[4]``
   * - 094 to 0B0
     - ``RX_FRAMES``, ``RX_TAG_FAILS``, ``RX_REPLAY_DROPS``,
       ``RX_INVALID_DROPS``, ``RX_LOST_FRAGMENTS``, ``RX_STALE_FRAGMENTS``,
       ``RX_BAD_FRAGMENTS``, ``RX_FOREIGN_FRAGMENTS``
     - ``rx_events[0]`` to ``rx_events[7]``

``tx_events[7:5]`` are not used. Every event bit counts at most once a cycle.

Line cost
~~~~~~~~~

``cfg_line_cost`` carries COST(n) = floor(65535 / weight(n)) for each line,
and 0 for weight 0, and ``cfg_line_weight`` the weight that it was computed
from. One restoring divider, shared by the eight lines, computes one quotient
bit a cycle. A ``LINE_CFG[n]`` write stores group, enable and weight at once,
and reads return them at once. With the divider free the new cost, its weight
and the one-cycle ``cfg_line_cfg_wr[n]`` pulse come 18 core cycles after the
write. Writes of other lines queue, lowest line first, and a new write of a
line under division restarts it. The bench measured at most 28 cycles for
back-to-back writes of all lines. These outputs serve the TX path alone.

A write that leaves line n enabled in its group with a nonzero weight keeps it
in ``cfg_line_member``, and the TX dealer goes on with the old weight and cost
until the new ones are written. Any other write takes line n out of
``cfg_line_member`` until its cost is written, so a line never joins a group
before its cost is known. The TX path always sees a weight together with the
cost computed from it.

The RX path takes its flush and membership from the write itself:
``cfg_rx_line_flush[n]`` pulses in the cycle after the register is written and
``cfg_rx_line_member[n]`` follows the enable bit from the write. The RX
effect is then in place at least two core edges before ``hreadyout`` can
rise for any fabric clock below about 235 MHz, because the acknowledge
crosses to the fabric through two flip-flops. A frame whose first octet
reaches the line after the transfer has ended is received under the new
configuration.

Key commands
~~~~~~~~~~~~

A ``KEY_CMD`` write copies ``KEY0`` to ``KEY3``, ``SALT`` and ``PN_INIT`` into
registers of the command, so the host may prepare the next key while one is
installed. The command then runs through these states:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Action
   * - ``KEY_GUARD``
     - The association's bit in ``cfg_assoc_valid`` is cleared with the write.
       The command waits 8 cycles, so that a frame set up from the bit just
       before it cleared has raised its busy bit.
   * - ``KEY_DRAIN``
     - Waits until ``tx_assoc_busy[a]`` and ``rx_assoc_busy[a]`` are both 0. A
       retire ends here with key_done.
   * - ``KEY_INSTALL``
     - ``inst_valid`` with ``inst_assoc``, ``inst_key`` (``KEY0`` in bits
       127:96) and ``inst_salt`` until ``inst_ready``.
   * - ``KEY_EXPAND``
     - Waits for the ``inst_done`` pulse (round keys, H and salt written).
   * - ``KEY_PN``
     - ``pn_inst_valid`` with ``pn_inst_assoc`` and ``pn_inst_value``, which is
       ``PN_INIT`` for a TX association (bit 1 of the association clear) and 0
       for an RX association, until ``pn_inst_ready``. The PN store clears the
       exhausted bit with the write. The valid bit is set and key_done is
       raised in the same cycle.

A unit that saw the valid bit set must raise its busy bit no later than 7
cycles after the first cycle in which the bit reads 0. The bench checks delays
of 0 to 7 cycles. ``KEY_CMD.busy`` reads 1 from the write until the command
ends.

Resets
------

Each unit is cleared by the synchronized reset of its own clock and by nothing
else.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Cleared
     - Kept
   * - core
     - every register of ``cfg_regs`` (valid bits, counters, status, key
       command, line costs), the core side of the handshake, the pipeline
       and exhausted bits of ``pn_store``
     - ``xfer_rdata``, ``xfer_err``, the copy of the transfer, the RAM
       contents, the BIST registers, the view of the fabric reset
   * - fabric
     - slave state, ``xfer_req``, ``hreadyout`` and ``hresp``, the acknowledge
       synchronizer
     - ``xfer_addr``, ``xfer_write``, ``xfer_wdata``, ``hrdata``, the view of
       the core reset

A core reset ends the pending AHB transfer with ERROR, and every transfer
until the slave sees the core out of reset, which is 2 to 3 fabric cycles
after the core's synchronized reset rises. A transfer cut by a fabric reset
is performed whole or not at all. The request falls with the reset, but the
core can still see it and copy the transfer up to 3 Tc later, while the
slave's registers keep it (Minimum length).

Minimum length
~~~~~~~~~~~~~~

Two hazards set the length. After a core reset, the core must not find the
request of a transfer that was already performed or already ended with ERROR.
After a fabric reset, the slave must not take the acknowledge of the transfer
that the reset cut for the acknowledge of a new one. L is the length of the
reset at its pin and Tf = 16.667 ns, Tc = 8.5 ns. The reset synchronizer
holds the internal reset at least L + 1 cycle of its clock, and the
synchronizers behind it sample first one cycle after it rises. Each first
synchronizer stage is allowed one extra cycle to resolve.

.. list-table:: Core reset alone
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Latest, after the core reset asserts
   * - capture flop in the slave set
     - 0
   * - core seen in reset by the slave
     - 3 Tf = 50.0 ns
   * - ``xfer_req`` cleared
     - 4 Tf = 66.7 ns
   * - first sample of the core's request synchronizer
     - not before L + 2 Tc

The request is low in time when L > 4 Tf - 2 Tc = 49.7 ns, about 3 fabric
cycles.

.. list-table:: Fabric reset alone
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Latest, after the fabric reset asserts
   * - ``xfer_req`` cleared
     - 0
   * - last core edge at which the old request can still be seen
     - 3 Tc = 25.5 ns
   * - copy taken, then ``xfer_ack`` set
     - 4 Tc = 34.0 ns
   * - ``xfer_ack`` cleared
     - 5 Tc = 42.5 ns
   * - first sample of the slave's acknowledge synchronizer
     - not before L + 2 Tf

The acknowledge is low in time when L > 5 Tc - 2 Tf = 9.2 ns, and the copy
(by 3 Tc) always comes before the first address phase after the reset (not
before L + 2 Tf). The specified minimum of 8 fabric cycles (133.4 ns) covers
both with a margin of more than 2.5 times. Both clocks must run during the
reset.

The reset bench pulses each reset alone and both together at start times
1.7 ns apart over 16 fabric cycles of a write and of a read (314 runs for
each), and starts a write in the first cycle after the reset. Without
metastability in simulation the core bound becomes L > 3 Tf - 2 Tc = 33.0 ns,
which a finer sweep (start times 0.9 ns apart, 594 runs for each) reproduces:

.. list-table:: Failed checks in the reset sweep
   :header-rows: 1

   * - L (fabric cycles)
     - Core alone
     - Fabric alone
     - Both
   * - 0.25
     - 261
     - 0
     - 0
   * - 1.0
     - 88
     - 0
     - 0
   * - 1.5
     - 26
     - 0
     - 0
   * - 2.0
     - 0
     - 0
     - 0
   * - 3.0
     - 0
     - not run
     - not run
   * - 8.0
     - 0
     - 0
     - 0

The failures at short lengths are of the kind the bound predicts: a transfer
that ended with ERROR performed after the core reset, and a transfer
performed twice.

Packet-number store
-------------------

The store serves one operation at a time from the 64x64 RAM ``pn``. Only the
first 32 words are used:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
     - Written by
   * - 0 to 15 ({group, AN})
     - next PN of TX association {group, 0, AN}
     - install (``PN_INIT``), TX set-up (PN + 1)
   * - 16 to 31 (16 + {group, AN})
     - highest accepted PN of RX association {group, 1, AN}
     - install (0), replay check (the PN that passed)
   * - 32 to 63
     - not used
     -

The direction of the request selects the half, so a TX request always reaches
words 0 to 15 and a replay request words 16 to 31, whatever bit 1 of its
association. No word is read before it is written: TX and RX ask only for
associations whose valid bit is set, and an install writes the word before it
sets the bit. After a core reset every valid bit is 0.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Cycle
     - TX set-up
     - replay check
     - install
   * - A
     - accepted, RAM read issued
     - accepted, RAM read issued, PN held
     - accepted, RAM written, exhausted bit cleared
   * - A + 1
     - macro output captured at the pins
     - macro output captured at the pins
     - next operation may be accepted
   * - A + 2
     - ``tx_pn_rsp_valid`` with the stored PN, PN + 1 formed, exhausted bit
       set if the PN is 2^64 - 1
     - PN compared with the highest accepted
     -
   * - A + 3
     - PN + 1 written back
     - ``rx_replay_rsp_valid``, and the PN written if ``rx_replay_rsp_ok``
     -
   * - A + 4
     - next operation may be accepted
     - next operation may be accepted
     -

The RAM is read in the cycle of the accept, so its address is formed from the
requester's signals through the arbiter. The 64-bit increment and compare
work from the capture register in the cycle after the macro read, because the
macro's clock-to-output of about 5.4 ns at the slow corner leaves too little
for a carry. A TX request on an association whose exhausted bit is set gets
``tx_pn_rsp_exhausted`` and writes nothing back. ``assoc_exhausted`` is a
register and is cleared by an install of the association.

When several requests are valid, TX set-up is accepted first, then the replay
check, then the install. The compare and update of one replay check cannot be
split by another operation. Ready is low while the store itself is in reset
and in the first cycle after it.

Memory BIST bus
---------------

``mbist_bus`` registers every ``mbist_*`` input without reset and drives the
shared ``mb_*`` bus. The port enables ``mb_men[k]`` are decoded from
``mbist_sel`` ahead of the register, so every macro sees a flop, and
``mb_en`` is delayed by the same register as the enables. A read returns as
follows, the select and read flag being delayed by three registers to meet the
data:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - c
     - the access is presented on the ``mbist_*`` pins
   * - c + 1
     - the bus register drives it and the port samples it at the end of the
       cycle
   * - c + 2
     - macro read data, taken by the port's capture register
   * - c + 3
     - the return register takes the capture register of the port selected
   * - c + 4
     - data on ``mbist_dout``, held until the next read's data arrives

.. list-table::
   :header-rows: 1

   * - ``mbist_sel``
     - Source of ``mbist_dout``
   * - 0, 2
     - ``rk_bist_q[127:64]`` (pair register, upper bank)
   * - 1, 3
     - ``rk_bist_q[63:0]`` (pair register, lower bank)
   * - 4
     - ``pn_bist_q``
   * - 5 + 2b, 6 + 2b
     - ``rb_bist_qa``, ``rb_bist_qb`` bits 32b + 31 to 32b, bits 63:32 zero
   * - 13, 14
     - ``txf_bist_qa``, ``txf_bist_qb``, bits 63:32 zero
   * - 15
     - 0

Verification
------------

The unit benches are in ``tb/unit/ctrl`` and check themselves. Each was run in
Verilator with random initial values of every register without reset, and in
the simulator in four states. The RAM is the kit's functional model.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Bench
     - Content
     - Result
   * - ``ctrl_tb``
     - ``ahb_slave``, ``cfg_regs`` and ``pn_store`` with stand-ins for the
       key expansion and the busy bits: reset values, writes and read-back,
       every ERROR case and its two cycles, counters and status bits, a set and
       a clear in one cycle, line costs of every weight, ``cfg_line_member``
       in every cycle against the writes that keep a line in its group and
       those that take it out until its cost is written, key commands with
       late busy bits, exhaustion, and the reset sweep at 8 fabric cycles
     - 117,091 checks passed (117,099 in four states), 942 reset runs
   * - ``pn_store_tb``
     - increments across every 16-bit boundary and into bit 63, 2^64 - 1 and
       exhaustion, replay compare, priority, 2,000 random operations against
       a model
     - 5,019 to 5,162 checks passed, by seed
   * - ``mbist_bus_tb``
     - every port with stand-in capture registers and the real ``pn`` RAM with
       the core in reset, one read a cycle for 3,000 cycles
     - 3,146 checks passed

Each bench was seen to fail on changed RTL: a PN increment of 2, a carry lost
at bit 32, exhaustion detected on 63 bits, a replay compare of greater or
equal, install ahead of the replay check, a read returned a cycle early, a
wrong port source, a wrong enable decode, a guard of 2 cycles, a status clear
winning over a set, a ``FRAG_SIZE`` limit of 90, a key taken from the host
registers instead of the copy, a request kept high in a core reset (the bench
then stops on its time limit), and a one-cycle ERROR. ``ctrl_tb`` also fails
when every ``LINE_CFG`` write takes its line out of ``cfg_line_member`` (584
cycles in which a kept line is out) and when every write keeps it in (5,055
cycles in which a moved or newly enabled line is a member before its cost is
written). Before that check the bench passed on both.

``ctrl_tb`` is built and run in Verilator from the project's root with
``KIT`` = ``$PDK_ROOT/ihp-sg13g2/libs.ref``::

  verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module ctrl_tb \
    --Mdir build/ctrl/tb -o ctrl_tb tb/unit/ctrl/ctrl_tb.sv \
    rtl/reset_sync.sv rtl/ahb_slave.sv rtl/cfg_regs.sv rtl/pn_store.sv \
    rtl/sram_pn.sv rtl/sync2.sv rtl/reset_level_sync.sv rtl/clock_gate.sv \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  build/ctrl/tb/ctrl_tb

The formal check ``formal/pn_increment.sby`` runs on smtbmc with z3. Task
``step`` proves by induction (depth 8) that the PN handed out is the word
read, that the word written back is that plus one modulo 2^64 to the
association's own word, that the exhausted bit rises exactly when the word
read is 2^64 - 1, and that a replay check passes exactly when the PN is
greater and then writes it. Task ``model`` checks the whole store against a
model of one TX and one RX association for 13 cycles from reset, with the RAM
starting from any contents, and task ``cover`` shows that PN 2^64 - 1 is
handed out and the next request refused within that depth.

.. list-table:: Formal results (smtbmc, z3)
   :header-rows: 1

   * - Design
     - ``step``
     - ``model``
     - ``cover``
   * - ``pn_store``
     - proved, 1 s
     - passed, 560 s
     - both reached, 1 s
   * - copy with the carry cut at bit 32
     - failed at cycle 6
     - failed at cycle 9
     - not run
   * - copy with exhaustion detected on 63 bits
     - failed at cycle 6
     - not run
     - not run
