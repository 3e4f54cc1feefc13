Crypto subsystem
================

``crypto_core`` holds the AES-128 keystream engine, the round-key store with
its four banks, the key expansion and the GHASH multiplier. It serves the TX
path and the RX path in ``clk_core``. A keystream job is one AES-128
encryption of a 128-bit block that the requester forms itself (salt, PN and
counter), so the engine knows nothing of frames. In every 128-bit value (key,
block, keystream, H) byte 0 is in bits 127:120.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``aes_engine``
     - job selection, block schedule, round loop and result register
   * - ``aes_round``
     - SubBytes (16 S-boxes), ShiftRows, MixColumns and AddRoundKey of one round
   * - ``aes_sbox``
     - AES S-box in tower-field form, 15 levels of two-input gates
   * - ``key_store``
     - banks ``u_rk0`` to ``u_rk3`` (``sram_rk``), pair arbitration, capture
       registers, set-up reads of H and salt
   * - ``key_expand``
     - key install: round keys with its own four S-boxes, salt, H and their writes
   * - ``ghash``
     - digit-serial GF(2^128) multiplier with eight TX contexts and one RX context

Interfaces
----------

The port list is that of the instance ``u_crypto`` in ``rtl/shendi_bef.sv``.
Every request is a valid/ready transfer. A ready may depend on the valid of the
same or the other requester, so valid must not depend on ready.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Interface
     - Behaviour
   * - ``inst_*``
     - accepted when ``inst_ready`` is high. ``inst_ready`` stays low until
       ``inst_done``, a one-cycle pulse after the round keys, the salt and H
       are written.
   * - ``tx_job_*``, ``rx_job_*``
     - ``*_ks_valid`` pulses exactly 13 cycles after the accept, with
       ``*_ks_data`` = AES_K(block), in the order of the requests. There is no
       backpressure.
   * - ``tx_setup_*``, ``rx_setup_*``
     - ``*_setup_rsp_valid`` pulses 3 to 6 cycles after the accept with H and
       the salt of the association, in request order. TX is accepted first.
   * - ``tx_gh_*``, ``rx_gh_*``
     - An init loads H and clears the accumulator in one cycle. A multiply
       ends with ``tx_gh_done`` or ``rx_gh_done`` S + 1 cycles after the
       accept, S being 128/``GHASH_DIGIT`` rounded up. TX and RX take turns
       when both wait, except that RX starts nothing while ``tx_gh_urgent``
       is high, which TX raises for a frame whose tag falls in its first
       fragment.
   * - ``tx_gh_acc``, ``rx_gh_acc``
     - the accumulator of context ``tx_gh_acc_ctx`` and of the RX context,
       without a register, so they show the new value in the cycle of the done
       pulse
   * - ``mb_*``, ``rk_bist_q``
     - a BIST read of a bank presented in cycle c is in ``rk_bist_q`` in cycle
       c + 2, the high bank of the pair in bits 127:64

The controller never sends a job, a set-up read or a GHASH request for the
association being installed. The address of a job's first round key is formed
from the request in the cycle it is accepted, so ``tx_job_valid``,
``tx_job_urgent``, ``tx_job_assoc`` and their RX counterparts should come
straight from flops.

Keystream engine
----------------

Block schedule
~~~~~~~~~~~~~~

A block takes exactly 10 cycles, one round each. The state register is loaded
with the block XOR rk0 in the last round's cycle of the block before, from the
job register and the first-key register, so blocks follow with no gap. A
round-key read is issued two cycles ahead of its round. The bank latches the
address at the end of the issue cycle, and the pair mux and the round-key
register take the data at the end of the next cycle, so the round starts from
a flop.

.. list-table:: One block, phases 1 to 10 (block k+1 is accepted in phase 8)
   :header-rows: 1

   * - Phase
     - Round computed
     - Odd pair read
     - Even pair read
     - Free for set-up reads and key writes
   * - 1
     - 1
     - rk3
     -
     - even
   * - 2
     - 2
     -
     - rk4
     - odd
   * - 3
     - 3
     - rk5
     -
     - even
   * - 4
     - 4
     -
     - rk6
     - odd
   * - 5
     - 5
     - rk7
     -
     - even
   * - 6
     - 6
     -
     - rk8
     - odd
   * - 7
     - 7
     - rk9
     -
     - even
   * - 8
     - 8
     - rk0 of k+1, into the first-key register
     - rk10
     -
   * - 9
     - 9
     - rk1 of k+1
     -
     - even
   * - 10
     - 10, and block k+1 XOR rk0 into the state
     -
     - rk2 of k+1
     - odd

The odd pair is read 6 times and the even pair 5 times in every 10 cycles. When
no job is accepted in phase 8, phases 9 and 10 read nothing and both pairs are
free.

An idle engine waits in phase 8, so a job is accepted in phase 8 whether the
engine runs or not, and its latency is always the same.

.. list-table:: Latency from the accept (cycle 0)
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - job accepted, rk0 read issued on the odd pair
   * - 1
     - rk0 into the first-key register, rk1 read issued
   * - 2
     - block XOR rk0 into the state register, rk2 read issued
   * - 3 to 12
     - rounds 1 to 10, round 10 into the result register
   * - 13
     - ``*_ks_valid`` and ``*_ks_data``

With both requesters keeping valid high, a block is accepted in every phase 8
and one completes every 10 cycles.

Job selection
~~~~~~~~~~~~~

In phase 8 the engine takes one job, in this order:

#. a TX job with ``tx_job_urgent`` set,
#. the H job of a key install that has been passed over three times,
#. TX or RX: when both wait they alternate block by block, otherwise the one
   waiting gets the slot,
#. the H job.

The H job is an internal job of the key install and encrypts the zero block.
It normally waits for a free slot. The limit of three passes makes an install
finish under full load, at the cost of one TX or RX block.

Round datapath
~~~~~~~~~~~~~~

The loop is state register, SubBytes, ShiftRows, MixColumns with AddRoundKey,
the 2:1 mux and the state register. The mux selects the next block (job
register XOR first-key register) in phase 10 and the round result otherwise,
with its select taken from a flop. AddRoundKey is merged into the XOR trees of
MixColumns. The key comes from the round-key register, so it enters at the
first XOR level and the S-box outputs pass three XOR levels to the mux. Round
10 leaves the loop. Its ShiftRows output XOR rk10 goes to the result register,
which drives ``tx_ks_data`` and ``rx_ks_data`` alike.

Round-key store
---------------

The four 256x64 banks form two pairs with their own addresses. The odd pair is
``rk0`` (bits 127:64) and ``rk1`` (bits 63:0), the even pair ``rk2`` and
``rk3``. Each association has 8 entries in each pair at address
``{assoc[4:0], slot[2:0]}``.

.. list-table:: Entries of one association
   :header-rows: 1

   * - Slot
     - Odd pair
     - Even pair
   * - 0
     - rk0
     - rk2
   * - 1
     - rk1
     - rk4
   * - 2
     - rk3
     - rk6
   * - 3
     - rk5
     - rk8
   * - 4
     - rk7
     - rk10
   * - 5
     - rk9
     - salt in bits 31:0, zero above
   * - 6
     - H
     - unused
   * - 7
     - unused
     - unused

In each cycle each pair serves one access, in this order: the engine, the
set-up read in progress, a key write. The engine's reads follow the block
schedule above, so set-up reads and key writes only use the free cycles and
jobs keep the full rate during an install.

Every read is captured by a register at the bank outputs. The round-key
register is the only one with a mux (the pair mux) ahead of it.

.. list-table:: Capture registers
   :header-rows: 1

   * - Register
     - Source
     - Loaded at the end of the cycle after
   * - round key
     - odd or even pair, by the registered pair select
     - an engine key read, or a BIST read while ``mb_en`` is high
   * - first key
     - odd pair
     - the rk0 read of an accepted job
   * - H
     - odd pair
     - the set-up read of H
   * - salt
     - ``rk3`` bits 31:0
     - the set-up read of the salt

The pair select and the capture enable of the round-key register have no
reset. While ``mb_en`` is high they follow the BIST bus (``mb_men[1:0]`` select
the odd pair, ``mb_ren`` with any ``mb_men`` bit enables the capture), so BIST
reads work with the core held in reset. ``rk_bist_q`` is the round-key
register.

Set-up reads
~~~~~~~~~~~~

One set-up read is handled at a time, TX first. After the accept it issues the
H read on the first free odd cycle and the salt read on the first free even
cycle, and ``*_setup_rsp_valid`` pulses in the cycle after the later of the two
captures. A new request can be accepted in that cycle. On an idle engine the
response comes 3 cycles after the accept. The longest wait for a free odd cycle
is phases 7 to 9, so the response comes at most 6 cycles after the accept, and
at most 12 cycles after the request when a request of the other requester is
being served.

Key install
-----------

``key_expand`` takes the key, the salt and the association at the accept and
writes, in this order, rk0 to rk10 (each into its pair and slot), the salt,
then H. The next round key is computed in the cycle in which a write is
granted, with four S-boxes of its own, so the expansion runs at one round key a
cycle when the pairs are free and waits otherwise. After the salt it raises the
H job with the zero block, takes the result from the engine into its key
register and writes it to slot 6 of the odd pair. ``inst_done`` pulses in the
cycle after that write and ``inst_ready`` rises with it.

GHASH
-----

The multiplier follows NIST SP 800-38D, section 6.3. The leftmost bit of a
block (bit 127 here) is the coefficient of x^0, and the field polynomial is
x^128 + x^7 + x^2 + x + 1. It computes X x H, with X = acc XOR data, one digit
of D = ``GHASH_DIGIT`` coefficients a cycle, highest degree first, as
Z := Z x^D + d(x) H reduced at each step. The product of the digit and H reaches
degree 126 + D, and the bits above 127 fold back once through x^7 + x^2 + x +
1, since D is at most 32. X is padded at the top to a whole number of digits.

.. list-table:: Legal digits
   :header-rows: 1

   * - ``GHASH_DIGIT``
     - Cycles a multiply
     - Cells of ``ghash`` (synthesis at 8.5 ns)
   * - 16
     - 8
     - 11,236
   * - 19
     - 7
     - 12,203
   * - 22
     - 6
     - 13,111
   * - 26
     - 5
     - 14,305
   * - 32
     - 4
     - 16,021

A multiply accepted in cycle a runs its steps in cycles a + 1 to a + S (S
cycles a multiply), writes the accumulator at the end of cycle a + S and
signals done in cycle a + S + 1. The next multiply can be accepted in cycle
a + S. If it is for the same context it takes the new accumulator from the
multiplier output, so one multiply completes every S cycles. An init is
accepted only when no multiply runs, which keeps the init and the end of a
multiply from writing accumulators in the same cycle. When both requesters
wait, TX and RX alternate. Each context's H and accumulator are flops without
reset behind their own clock gates.

S-box
-----

The S-box is the multiplicative inverse in GF(2^8) followed by the affine map
of FIPS-197, section 5.1.1. The inverse is computed in a tower of fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Definition
     - Basis
   * - GF(2^2)
     - GF(2)[W] / (W^2 + W + 1)
     - polynomial {W, 1}
   * - GF(2^4)
     - GF(2^2)[Z] / (Z^2 + Z + W)
     - normal {Z, Z^4}
   * - GF(2^8)
     - GF(2^4)[Y] / (Y^2 + Y + L), L = W^2 Z
     - polynomial {Y, 1}

The change of basis maps the generator x of the AES field (a root of x^8 + x^4
+ x^3 + x + 1) to Y Z + W. An element is a = a_h Y + a_l with a_h, a_l in
GF(2^4), and each GF(2^4) element has 4 bits (the GF(2^2) coefficients of Z
and Z^4). Its inverse is a^-1 = d^-1 (a_h Y + a_h + a_l), with the norm
d = a^17 = a_h^2 L + a_h a_l + a_l^2 in GF(2^4). The circuit has five steps.


.. list-table::
   :header-rows: 1

   * - Step
     - Signals
     - Levels at the output
   * - 9 operand forms of a_h and 9 of a_l (for a nibble b3 b2 b1 b0: b3, b2,
       b3+b2, b1, b0, b1+b0, b3+b1, b2+b0, all four), each an XOR of input
       bits, with 10 shared pairs
     - ``high_form``, ``low_form``
     - 3
   * - the 9 products of a Karatsuba multiply a_h a_l over GF(2^2), and the
       norm as an XOR of some of them and a linear part for the squares
     - ``norm_product``, ``norm``
     - 6
   * - the inverse in GF(2^4), each bit a function of the 4 norm bits in
       three levels, and its 9 operand forms
     - ``inverse``, ``inverse_form``
     - 11
   * - the products of the inverse forms with the forms of a_h and of a_l,
       which give d^-1 a_h and d^-1 a_l
     - ``high_product``, ``low_product``
     - 12
   * - each output bit as an XOR of 4 to 12 of these products, whose choice
       folds in the change back to the AES basis and the affine matrix, with
       the constant 63 inverting bits 0, 1, 5 and 6
     - ``y``
     - 15

The operand forms are the operands of the Karatsuba multiplier, so the same 18
forms serve the norm and the output products, and each form already carries
the change of basis. The representation was chosen by solving the linear
equations over GF(2) for every tower (the three bases, the constants of the
two quadratics and the 8 isomorphisms) and taking one with the fewest levels.
The output products were then limited to those of a_h and a_l, which costs one
level and saves the forms of a_h + a_l. Each inverse bit is the shallowest
circuit of two-input gates that an exhaustive search found. The S-box has 122
XOR, 35 AND and 10 OR gates and 8 inverters before synthesis, and its deepest
outputs (bits 1 and 2) have 15 levels of two-input gates, inverters not
counted. Synthesis maps one S-box to about 122 cells.

Verification
------------

The unit testbenches are in ``tb/unit/crypto`` and run in Verilator 5 and
Icarus Verilog 13. The kit's models of the banks and of the clock gate cell are
read from the PDK, with ``FUNCTIONAL`` defined, as in this run of
``crypto_core_tb``.

.. code-block:: text

   verilator --binary --timing -DFUNCTIONAL -Wno-lint -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
     --top-module crypto_core_tb tb/unit/crypto/crypto_core_tb.sv \
     rtl/crypto_core.sv rtl/aes_engine.sv rtl/aes_round.sv rtl/aes_sbox.sv \
     rtl/key_store.sv rtl/key_expand.sv rtl/ghash.sv rtl/sram_rk.sv rtl/clock_gate.sv \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

``ghash_tb`` takes ``-GGHASH_DIGIT=n``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Testbench
     - Checks
     - Result
   * - ``aes_sbox_tb``
     - all 256 inputs against the table of FIPS-197, figure 7
     - 256 of 256
   * - ``crypto_core_tb``
     - BIST write and read of ``rk1`` and ``rk2`` in reset. Installs, then H
       and salt by set-up reads. FIPS-197 appendix C.1. E(K, Y0) to E(K, Y4)
       and the tags of test cases 2, 3 and 4 of "The Galois/Counter Mode of
       Operation (GCM)" (McGrew and Viega), GHASH also against a bit-serial
       model. 40 TX and 40 RX jobs with valid held high, urgent TX jobs, an
       install and set-up reads at every phase.
     - Latency 13 cycles. 81 blocks (H included) in 800 cycles, every gap 10
       cycles. Set-up reads 3 cycles idle, at most 6 after the accept and 10
       after the request under load. Install 28 cycles idle, 85 under load.
   * - ``ghash_tb``
     - some 550 multiplies and random inits from both requesters against the
       bit-serial model of NIST SP 800-38D, algorithm 1, for each legal digit,
       and 10 multiplies back to back on one context
     - all pass, with 8, 7, 6, 5 and 4 cycles a multiply

Each testbench was seen to fail on a broken copy of the RTL. An OR turned into
an AND in the S-box inverse gave 85 wrong outputs, the x^7 term dropped from
the GHASH reduction 546 errors, rk5 read from the slot of rk3 142 errors, and
the job slot opened only on an idle engine 13.0 cycles a block, which the
gap check flagged.

Gate-level timing
-----------------

The engine was synthesized alone against the slow-corner library (1.08 V,
125 C) at 8.5 ns, with 0.25 ns setup uncertainty, 5% derates, wires estimated
by synthesis and 1 ns on its ports. The figures use plain flops. The library
gives a scan flop 0.05 ns more clock to Q and 0.13 to 0.16 ns more setup, so
about 0.2 ns comes off each slack with scan flops in.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Build
     - Result
   * - round loop, ``state`` to ``state``, 22 cells
     - ``aes_engine`` at 8.5 ns
     - arrival 7.61 ns, slack +0.41 ns
   * - same
     - ``aes_engine`` at 6.0 ns
     - arrival 5.96 ns
   * - 16 S-boxes between registers
     - at 5.0 ns
     - arrival 4.96 ns, about 4.6 ns of SubBytes
   * - bank output through the pair mux to the round-key register
     - ``crypto_core`` at 8.5 ns
     - arrival 5.82 ns, slack +2.22 ns
   * - round loop, 24 cells
     - ``crypto_core`` at 8.5 ns
     - slack -0.90 ns by the area-based wire estimate, +0.03 ns by the layout
       estimate of synthesis

At 8.5 ns synthesis trades the spare time of the loop for area until its own
layout estimate is just met, although the loop closes in about 6 ns when built
for speed. In the build of the whole ``crypto_core`` the loop came out with 24
cells instead of 22 and 1.3 ns slower by the area-based estimate. Placement
decides between the two estimates. If placed timing shows the loop short, the
room is in the S-box mapping, not in the structure.

.. list-table:: Synthesized size at 8.5 ns
   :header-rows: 1

   * - Module
     - Cells
     - Flops
   * - ``aes_engine``
     - 3,823
     - 406
   * - ``key_store`` (four banks as macros)
     - 1,134
     - 430
   * - ``key_expand``
     - 1,615
     - 173
   * - ``ghash`` (digit 32)
     - 16,021
     - 2,574
   * - ``crypto_core``
     - 17,849
     - 3,583

The table was made with a 16-bit digit. ``GHASH_DIGIT`` is now 32, which
takes ``ghash`` to 16,021 cells (table of legal digits above) and adds about
4,700 cells to ``crypto_core``, with the same flops.
