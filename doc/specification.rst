Pilchuck-CWBF specification
===========================

Pilchuck-CWBF is the continuous-wave Doppler receive beamformer of the cardiac
ultrasound ASIC. It takes one sigma-delta bit per channel per CLK cycle from 64
receive channels, delays and weights each stream, sums the 64 streams, mixes the
sum to baseband with a numerically controlled oscillator (NCO), decimates by
1,024 and removes tissue clutter. It delivers one complex 24-bit sample every
1,024 CLK cycles on a valid/ready stream. The block is built in IHP SG13G2 at
180 MHz as four identical channel-group partitions (``cwbf_group``, instances
``u_group0`` to ``u_group3``) under a top (``cwbf_top``).

Ports and registers are listed in the interface description. This document
gives the function cycle by cycle, the clocks and resets, and the floorplan and
budgets derived from them. The bit-exact reference model in ``model/`` follows
this document, and where the two disagree this document wins.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - clock
     - rate
     - width
   * - modulator bits
     - group
     - CLK
     - 180 MHz
     - 1 bit x 16
   * - packers, one per channel
     - group
     - CLK
     - one word per 32 cycles
     - 32
   * - delay banks, two per group
     - group
     - CLK_D2
     - 8 writes and 8 reads per 16 cycles
     - 512 x 32
   * - serializers and fine delay
     - group
     - CLK
     - 180 MHz
     - 1 bit x 16
   * - weighted popcount ``beam_sum``
     - group
     - CLK
     - 180 MHz
     - 6 (0 to 48)
   * - four-group sum
     - top
     - CLK
     - 180 MHz
     - 8 (0 to 192)
   * - NCO and mixer
     - top
     - CLK
     - 180 MHz
     - 9 x 10 signed, 18 out
   * - CIC1 integrators (order 4)
     - top
     - CLK
     - 180 MHz
     - 26
   * - CIC1 combs (R = 4)
     - top
     - CLK_D4
     - 45 MHz
     - 26
   * - CIC2 (order 4, R = 64)
     - top
     - CLK_D4
     - 45 MHz in, 703 kHz out
     - 50
   * - half-band 1 and 2 (each R = 2)
     - top
     - CLK_D4
     - 352 kHz, 176 kHz out
     - 24
   * - clutter high-pass
     - top
     - CLK_D4
     - 176 kHz
     - 24
   * - output stream I/Q
     - top
     - OUT_CLK
     - 1 per 1,024 CLK
     - 2 x 24

Time reference
--------------

All timing below counts CLK rising edges from the release of the CLK-side
reset. Edge 0 is the CLK edge after which the reset stage ``rst_stage3`` in
``cwbf_clkgen`` reads 1 and the groups' ``rst_n`` ports rise. Edge 1 is the
first edge at which any CLK, CLK_D2 or CLK_D4 register leaves its reset value.
A value "at n" is the content of a register after edge n. Registers hold their
reset value at n = 0, which is 0 wherever the interface description gives no
other. When the ``rst_n`` port rises between two CLK edges,
edge 0 is the third CLK rising edge after it (two synchronizer stages and
``rst_stage3``), so the first ``mod_bit`` value used is the one sampled at the
fourth edge.

- CLK_D2 rises at every even edge n >= 2.
- CLK_D4 rises at every edge n = 4k, k >= 1. D4 edge k is CLK edge 4k.
- A frame is 1,024 CLK cycles. Frame k starts at edge 1024k.

At a group's ``rst_n`` port this means that the first CLK_D2 edge is the second
CLK edge after ``rst_n`` rises. The group testbench drives its clocks in that
phase.

Group function
--------------

Channel c of a group (0 to 15) is served by bank b = c / 8 as local channel
j = c mod 8. The group keeps a phase count ``ph`` equal to n mod 32. Settings
``coarse_c`` (6 bits), ``fine_c`` (5 bits) and ``weight_c`` (2 bits) are the
active copies of the channel registers. Where an equation uses a setting "in
cycle n-1", it means the value held between edges n-1 and n. A decode of
``ph`` = k acts at the next edge, which we call the edge after phase k
(n mod 32 = (k + 1) mod 32).

The equations below define the function with shift registers, which is how
the group built it up to release 1.1.1. Since release 1.2 the group builds the
same values from registers that take one edge in 32, to save clock and
register power.

Packer. The word of channel c is a 32-bit shift of its modulator bits, newest
bit at bit 0:

``P_c(n) = {P_c(n-1)[30:0], mod_bit[c] sampled at edge n}``

The group keeps bit 0 in an input register ``I_c``, which takes
``mod_bit[c]`` at every edge. Bits 1 to 31 are a storage ``S_c`` that is
written by index and never shifts. Position p of local channel j takes
``I_c`` at the edge after phase (4j - p) mod 32, through the phase gate of
that phase. At channel j's write edge (below) position p therefore holds the
bit sampled p edges before the one in ``I_c``, and ``{S_c[31:1], I_c}`` is
``P_c(n-1)`` bit for bit. No position of a channel is written at its own
write edge, because position 0 has no storage.

Bank write. At every edge n with n mod 32 = 4j + 1 the bank's write holding
register takes ``P_c(n-1)``, the 32 bits sampled at edges n-32 to n-1, with
address ``{j, m mod 64}``, where m = (n - 4j - 1) / 32 is the word period. The
SRAM writes it at the next edge, n+1, which is a CLK_D2 edge. Bit 31 of a word is
its oldest bit.

Bank read. At every edge n with n mod 32 = 4j + 3 the bank's address register
takes the read address ``{j, (m - coarse_j) mod 64}`` for the same period m =
(n - 4j - 3) / 32, with ``coarse_j`` in cycle n-1. The SRAM reads at edge n+1.
The read register (CLK_D2) takes ``A_DOUT`` at every CLK_D2 edge and holds the
word from edge n+3 to edge n+7.

Slot schedule. Each bank alternates a write slot and a read slot, so the single
port is busy at every CLK_D2 edge. For one 32-cycle word period and local
channel j:

.. list-table::
   :header-rows: 1

   * - edge n mod 32
     - CLK_D2 edge
     - action
   * - 4j + 1
     - no
     - holding register and write address for channel j loaded
   * - 4j + 2
     - yes
     - SRAM write, channel j
   * - 4j + 3
     - no
     - read address for channel j loaded
   * - 4j + 4
     - yes
     - SRAM read, channel j
   * - 4j + 6
     - yes
     - read register takes channel j's word
   * - 4j + 7
     - no
     - serializer j (its window) loads from the read register

Every CLK register that feeds the SRAM or the CLK_D2 read register changes only
at odd edges, and the windows load from the read register only at odd edges.
Channel 7's read at n mod 32 = 0 and its load at n mod 32 = 3 fall in the next
period, with the address of period m.

Valid history. Each bank counts the word periods completed since reset,
saturating at 64, so the count in period m is min(m, 64). A read in period m
is valid when m >= coarse_j, that is, when the word it addresses was written
after the reset. Validity is decided at the read-address edge with the coarse
value that forms the address, and travels with the read to the serializer load.
The word of period 0 is valid data, and holds the packer's reset zeros for the
bits before edge 1. Channel 7's load at edge 3 follows no read, and loads the
idle word. For an invalid read the
serializer loads the idle word ``32'hAAAA_AAAA`` (alternating ones and zeros,
zero mean) in place of the read register. The SRAMs are never cleared, so this
rule is what keeps unwritten or stale words out of the sum after a reset.

Serializer. The serializer is a 32-bit register, reset to 0, that takes the
word (or the idle word) at its load edge and shifts left by one, filling with
0, at every other edge. ``ser_c(n)`` is its bit 31 at n, so it presents one
bit per cycle, oldest first. With settings held constant:

``ser_c(n) = mod_bit[c] sampled at edge n - 38 - 32 * coarse_c``

Fine delay. A 32-stage shift register ``D_c`` follows the serializer,
``D_c(n)[0] = ser_c(n-1)`` and ``D_c(n)[i] = D_c(n-1)[i-1]``. The tap register
takes ``T_c(n) = D_c(n-1)[fine_c]``, with ``fine_c`` in cycle n-1. All 32 values
of fine are reachable, so every delay from 0 to 2,047 bits can be set
(``FINE_TAPS`` = 32). ``D_c`` resets to 0.

The group builds neither the serializer nor ``D_c``. Both are read from a
64-bit window ``W_c``, which is clocked only at channel j's load edge L
(n mod 32 = (4j + 7) mod 32) through the channel's window gate. At L the
window moves its low half into its high half and takes the word (or the idle
word) in its low half, so ``W_c[63:32]`` holds the previous word and
``W_c[31:0]`` the new one. Let L be the last load edge before n and d = n - L
(1 to 32). The tap register then takes

``T_c(n) = W_c[33 + fine_c - d]``

with ``fine_c`` in cycle n-1. This selects one of bits 63 (fine 31, d = 1) to
1 (fine 0, d = 32). The select reads d from the phase as
(ph(n-1) - 4j - 6) mod 32, with 0 read as 32. After L the window holds the
serializer's output from L - 32 to L + 31 (``ser_c(m) = W_c[31 - (m - L)]``),
so the select gives ``D_c(n-1)[fine_c]`` for every fine value at every phase,
and a new fine value acts at the next edge, as on the shift registers. Bit 0
of a word is never selected while the word is new. After the next load it is
bit 32, which the select takes at d = fine + 1, so the window keeps all 64 bits
(R35). The window resets to 0, as the serializer and ``D_c`` do.

``FINE_TAPS`` is the sizing parameter of the fine delay (16 to 32). With a
smaller value ``D_c`` has ``FINE_TAPS`` stages and a fine value of
``FINE_TAPS`` or more takes the last stage, ``D_c(n-1)[FINE_TAPS - 1]``, so
delays of 32c + ``FINE_TAPS`` to 32c + 31 cannot be set (R2). The tap select
clamps fine to ``FINE_TAPS`` - 1 in the same way.

Registers of channel c (local channel j), all reset to 0:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - clock
     - written at edges with n mod 32 =
   * - input register ``I_c``
     - 1
     - CLK
     - every edge
   * - storage ``S_c[p]``, p = 1 to 31
     - 31
     - phase gate (4j - p) mod 32
     - (4j - p + 1) mod 32
   * - window ``W_c``
     - 64
     - window gate of channel c
     - (4j + 7) mod 32
   * - tap register ``T_c``
     - 1
     - CLK
     - every edge

A channel keeps 97 registers, as the shift-register form did (32 + 32 + 32 +
1). The two forms give the same holding-register word at every write edge and
the same ``T_c`` at every edge, cycle for cycle, for any ``mod_bit``, load word,
validity and fine sequence. ``make prove-window`` proves this by induction for
one channel against the shift-register form.

Weighted popcount. Two half sums and the group output register:

``H0(n) = sum over c = 0..7 of weight_c * T_c(n-1)`` and ``H1(n)`` for c = 8..15,
with the weights in cycle n-1

``beam_sum(n) = H0(n-1) + H1(n-1)``

With settings held constant, ``beam_sum(n)`` is the weighted sum of the bits
sampled at edges ``n - 42 - 32 * coarse_c - fine_c``. The fixed latency from
``mod_bit`` to ``beam_sum`` is 42 CLK cycles, and the programmed delay adds
``32 * coarse + fine`` cycles.

Configuration bus. The top drives ``cfg_valid`` (one per group), ``cfg_write``,
``cfg_addr`` (channel within the group), ``cfg_wdata`` and ``cfg_apply`` straight
from registers, because the group's clock gates decode them. At an
edge with ``cfg_valid`` and ``cfg_write`` high the addressed shadow register
takes ``cfg_wdata``. At an edge with ``cfg_valid`` high and ``cfg_write`` low,
``cfg_rdata`` takes the addressed shadow register; otherwise ``cfg_rdata``
holds. At an edge with ``cfg_apply`` high every active register takes its shadow
register's value from before that edge. A shadow written at the same edge keeps
the new value, and the active copy gets it at the next apply.

Top function
------------

Sum. ``s(n) = beam_sum_0(n-1) + beam_sum_1(n-1) + beam_sum_2(n-1) + beam_sum_3(n-1)``,
8 bits unsigned. This path (a four-input 6-bit add and up to 1.5 mm of wire) is
single cycle by design.

NCO. A 32-bit phase accumulator, ``theta(n) = theta(n-1) + F``, with the
frequency word F in cycle n-1 and ``theta(0) = 0``. The table index is
``i = theta[31:22]``. The LO values are

``cos_t(i) = round(511 * cos(2 * pi * (i + 0.5) / 1024))``

``msin_t(i) = -round(511 * sin(2 * pi * (i + 0.5) / 1024))``

with rounding half away from zero. The half-step offset lets one 256-entry
quarter-wave table of 9-bit magnitudes serve both outputs. The LO frequency is
``F * 180 MHz / 2^32``.

Mixer. Three register stages pair each sum with the phase of the same cycle:

``mi(n) = s(n-3) * cos_t(i(n-3))``, ``mq(n) = s(n-3) * msin_t(i(n-3))``

as 18-bit signed products (the sum is taken as 9-bit signed, always
non-negative).

CIC1 integrators (CLK, 26 bits, wrap-around). Each is a single-cycle add:

``I1(n) = I1(n-1) + mi(n-1)``, ``I2(n) = I2(n-1) + I1(n-1)``,
``I3(n) = I3(n-1) + I2(n-1)``, ``I4(n) = I4(n-1) + I3(n-1)``, and alike for Q.

CIC1 combs (CLK_D4). At D4 edge k the first comb register takes
``c0(k) = I4(4k - 1)``. The CIC1 output at D4 edge k is

``y1(k) = c0(k-1) - 4 c0(k-2) + 6 c0(k-3) - 4 c0(k-4) + c0(k-5)`` (mod 2^26)

with ``c0(k) = 0`` for k <= 0.

CIC2 integrators (CLK_D4, 50 bits, wrap-around). ``J1(k) = J1(k-1) + y1(k-1)``
with ``y1`` sign-extended, and ``J2`` to ``J4`` as for CIC1.

CIC2 decimation and combs. At D4 edge 64r (CLK edge 256r), r >= 1, the comb
input takes ``d2(r) = J4(64r - 1)``. The CIC2 output is

``y2(r) = d2(r) - 4 d2(r-1) + 6 d2(r-2) - 4 d2(r-3) + d2(r-4)`` (mod 2^50)

with ``d2(r) = 0`` for r <= 0. The half-band input is ``h(r) = y2(r) >>> 26``
(arithmetic shift, 24 bits). The gain of the two CICs is 2^32, so a full-scale
mixer output of 98,112 reaches 2^48.6 and fits 50 bits (R1), and ``h`` reaches
6,279,168, below 2^23.

Half-bands. Both use the 11 taps ``[3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3] / 512``.
Half-band 1 gives, for p >= 1,

``u(p) = clamp24((sum over t = 0..10 of c_t * h(2p - t)) >>> 9)``

with ``h(r) = 0`` for r <= 0, and half-band 2 gives ``v(q)`` from ``u`` alike.
The taps' absolute sum is 612/512, so the scaled accumulator is at most
1.2 times full scale and one guard bit (25 bits) holds it exactly. A step from
minus to plus full scale at a half-band input overshoots by 4.3% and saturates
at ``2^23 - 1`` in place of wrapping (R12). Note that at the present gains
``h`` stays within 6,279,168, so the half-band outputs stay within 7,505,786
and their clamps cannot act from the ``mod_bit`` inputs. They are kept so that
a change of gain cannot turn an overshoot into a wrap.

Clutter filter. A first-order recursive high-pass with coefficient a (Q0.16)
and state y (25 bits). With ``v(0) = 0`` and ``y(0) = 0``, for q >= 1:

``y(q) = clamp25((v(q) - v(q-1)) + ((a * y(q-1)) >>> 16))``

``w(q) = v(q)`` when bypassed, else ``clamp24(y(q))``

The state is updated in bypass too. ``clamp25`` and ``clamp24`` saturate to
-2^24 .. 2^24-1 and -2^23 .. 2^23-1. A sign flip of full-scale clutter is a step
of twice full scale, which the 25-bit state holds and the output saturates (R12).
From the ``mod_bit`` inputs ``v`` stays within 7,768,641, so the state stays
below 2^24 and only the output clamp can act.

Sample timing. Sample q (I and Q) is ``w(q)``. Its CIC2 input is taken at CLK
edge 1024q. Sample q enters the output FIFO, and ``SAMPLE_COUNT`` counts it,
at CLK edge 1024q + 136. The clutter coefficient and bypass of sample q are the
active values at edge 1024q, that is, after an apply at that edge.

Output. Samples 1 to 8 are settling samples (the CIC2 and half-band memories
hold reset zeros). They are computed and counted in ``SAMPLE_COUNT`` but not
offered, so ``out_valid`` stays low until sample 9. From sample 9 on every
sample is pushed into a four-entry FIFO, whose first entry drives ``out_valid``,
``out_i`` and ``out_q``. A sample that finds the FIFO full is dropped:
``DROP_COUNT`` counts it and ``STATUS.OVERFLOW`` is set. A push and a pop in the
same OUT_CLK cycle on a full FIFO both take place, and nothing is dropped. The
datapath never stalls.

Settings and apply
------------------

Channel settings, the NCO frequency and the clutter settings are written to
shadow registers and take effect together at an apply. Writing 1 to
``APPLY.REQUEST`` sets ``apply_pending``. At the next frame start, edge 1024k,
``cfg_apply`` is high in the cycle before the edge, every active copy (64
channels in the groups, F and the clutter settings at the top) takes its
shadow, ``apply_pending`` clears and ``APPLY_FRAME`` takes k. A request made
while one is pending merges with it. Steering therefore changes only at frame
starts, which lets the reference model take an apply as a frame number.

Throughput
----------

One sample is computed per 1,024 CLK cycles, and the stream carries one sample
per 1,024 CLK cycles while ``out_ready`` keeps up. The top testbench's workload
run prints ``FIGURE clk_per_sample`` from the measured spacing.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, func
     - period, shift
   * - CLK
     - port ``clk``, through a clock gate held enabled
     - 5.555 ns
     - 40 ns
   * - CLK_D2
     - clock gate at each group's tap, passing one CLK pulse in two
     - 11.11 ns
     - equal to CLK
   * - CLK_D4
     - four clock gates, two at the top's centre tap and one at each of the
       taps of groups 0 and 3, each passing one CLK pulse in four
     - 22.22 ns
     - equal to CLK
   * - OUT_CLK
     - CLK_D4 forwarded on port ``out_clk``
     - 22.22 ns
     - not timed
   * - HCLK
     - port ``hclk``
     - 20.0 ns
     - 40 ns

The dividers are ``cwbf_clock_gate`` instances (latch-based integrated clock
gates), so CLK_D2 and CLK_D4 are high for 2.78 ns, rise on CLK's rising edges
and carry no divider clock-to-Q against CLK (R3). CLK passes an identical gate
with its enable tied high, so every clock sees the same cells at every corner.
The enables come from CLK registers in ``cwbf_clkgen``: ``d2_enable`` is high in
odd cycles and ``d4_enable`` in cycles with n mod 4 = 3. Each group tap has its
own copy of ``d2_enable`` and each CLK_D4 gate its own copy of ``d4_enable``,
so the four CLK_D4 gates pass the same CLK pulses. The one exception is
the edge after ``rst_n`` falls: the copies sample the asynchronously cleared
reset stage on their own, so one gate can pass a last pulse that another
does not, while every register behind them is already in reset. Both enables are cleared synchronously while the
reset stage reads 0, and the gates latch them while CLK is low, so the divided
clocks stop and start on whole pulses (R11). The gates' test enable is
``test_mode``, which lets every CLK pulse through in shift mode. ``out_clk``
carries CLK_D4 unchanged, high for 2.78 ns with its rising edge at CLK_D4's.

Clock structure. One CLK trunk leaves the clock generator at the centre of
the top strip and runs, hand-placed, to a tap over each group's clock pins and
to a centre tap. A divided clock's gate always sits at the same tap as the
CLK gate of the registers that it meets, so that everything up to the tap is
common to the two clocks and 5% OCV acts only on the gates and the trees below
them. Each group tap holds that group's CLK gate and CLK_D2 gate, and a buffer
beside each of them drives the group's pin. The top's own CLK gate and two
CLK_D4 gates sit at the centre tap, which serves every CLK_D4 register with a
CLK partner. One CLK_D4 gate drives the first CIC's combs and
``SAMPLE_COUNT``, west of the CLK logic, and the other the clutter filter and
the output stream, east of it, whose CLK_D4 is forwarded on ``out_clk``. A
single tree over both sides ran 1.2 mm and reached its east end 0.35 ns
after its mean (run 24). The second CIC and the two half-bands meet CLK
only through their reset, so each takes CLK_D4 from a gate at the tap of group
0 or group 3, beside a CLK gate of its own that clocks its reset stage. Every
tree is balanced to the groups' clock latency at the slow corner. The delay
that the centre's trees need for this goes in ahead of the centre tap's
buffer, where it is common to both of them.

The non-common latency of each pair of gates at a tap, from the last cell
that the two share to the mean of the registers that each reaches, is at
most 1.5 ns at the slow corner. That leaves 0.5 - 0.05 x (1.5 + 1.5) =
0.35 ns of the launch-to-capture limit for the difference between the two
trees and the spread within them. The latest register of each tree is
reported beside the mean, and the item 7 report judges every pair.

Clock gates of a group. A group holds 65 clock gates, all on CLK, and the
gates that make its CLK and CLK_D2 stand at its tap in the top. Every one is a
``cwbf_clock_gate`` with ``scan_en`` on its test enable. The phase and window
gates decode the phase register, and the configuration gates decode the
configuration bus, which comes straight from the top's registers. The gate's
latch holds the enable while CLK is high, so a glitch of the decode cannot
reach the gated clock, and the gate's own setup check times the decode within
one cycle.

.. list-table::
   :header-rows: 1

   * - gate
     - a group
     - enable
     - registers behind each
   * - shadow gate, channel c
     - 16
     - ``cfg_valid``, ``cfg_write`` and ``cfg_addr`` = c
     - 13, the channel's shadow register
   * - apply gate
     - 1
     - ``cfg_apply``
     - 208, the active copies
   * - phase gate k, k = 0 to 31
     - 32
     - ``ph`` = k
     - one storage position of each channel, (4j - k) mod 32, and none where
       that is 0, so 14 when k mod 4 = 0 and 16 otherwise
   * - window gate, channel c
     - 16
     - ``ph`` = (4j + 6) mod 32, the bank's load decode
     - 64, the window ``W_c``

Of the group's 2,102 CLK registers, counted from the RTL, 1,520 sit behind
the phase and window gates and 416 behind the configuration gates. The other
166 take every CLK edge: the phase register, the banks' port, holding, period
and validity registers, ``I_c``, ``T_c``, ``cfg_rdata`` and the popcount.
The 64 read registers take every CLK_D2 edge.

CLK inside a group. A gate adds its own delay to the clock of every register
behind it, and in release 1.1.1 the non-common latency had 46 ps of its
1.5 ns left (1.454 ns, ``u_group0`` CLK, run 31). The phase and window gates
therefore take the place of one level of the group's CLK tree. Each drives
its registers through at most one buffer, and the ungated CLK registers are
balanced to them without padding the whole tree. The top balances its trees
to the group's latency, so its tree stage is built again on the group's new
views. Each ``I_c`` feeds its 31 storage positions directly, and the holding
register takes the storage and ``I_c`` through its 8-to-1 slot select. These
paths run between ungated and gated CLK registers and are checked for hold at
the fast corner, where they may take hold buffers within the 8% limit (R36).
The six popcount registers behind the ``beam_sum`` ports launch the top's
four-way add, the top's tightest path, and have some 3 ns of setup slack at
their own inputs. They hang on a leaf of their own, fed from the ungated
tree's root ahead of its padding and padded until their mean latency meets
the earliest register behind the phase and window gates at both corners, so
that the group's CLK spread does not grow and the output ports' hold needs no
delay cell. Their ports are left out of hold repair on placement and routing
estimates, which read this short leaf early against the gated registers, and
their hold is judged on the extracted group (R39).
The settings' active gate clocks its 208 registers through three buffer
levels and each shadow gate its 13 through two, so with all gates at one
level the active and shadow registers were the group's latest CLK sinks,
and the non-common latency, which takes the group's earliest and latest
register, went over its budget at the top. The active gate therefore hangs
one level higher in the CLK tree than the other gates, and the shadow gates
take no delay buffers ahead of them. The shadow registers then launch into
the active ones about 0.1 ns early; those paths take hold buffers (R41).

CLK_D2 inside a group. Its root is padded until the CLK_D2 registers that
take the SRAMs' read data reach their clock within 0.05 ns of the CLK
registers that they feed, at both corners, so that the setup and hold skews
of those pairs lie on either side of zero. The CLK registers are the windows'
low halves behind the window gates, so the padding is set against the gated
clock. The crossing still launches at edge 4j + 6 and captures at 4j + 7.
The SRAMs' own clock, on a short tree of its own below the padded root, is
padded apart from the read registers until the latest CLK register that
writes an SRAM (address, data and enables, on the padded ungated tree) leads
the SRAM's clock edge by a set aim, so that the write side's setup skew in
the item 7 report stays within its limit (R40). The SRAMs' read path has
some 3.7 ns of setup slack, and the write side takes hold buffers.
The group is balanced with both clock pins driven from a buf_16, as the top
drives them. At the top, delay cells after each CLK_D2 gate bring the
group's ``clk_d2`` pin to its ``clk`` pin's arrival if it is earlier.

Functional clock gates (``cwbf_clock_gate`` with the enable from logic) take
``scan_en`` as their test enable, so they are open in shift. No functional
CLK gate takes its enable from a CLK_D4 register: a gate's clock pin sits
above its own registers on the CLK tree, so such a path cannot be balanced
within the launch-to-capture limit (R16). ``SAMPLE_COUNT`` therefore counts on
a CLK_D4 gate that the output sample pulse opens, and changes at the same CLK
edges as it would on CLK.

Top strip by clock domain. The CLK registers and the logic that feeds them are
placed in a fence around the sum register at the centre, the second CIC in a
fence at the strip's west end around group 0's tap, the HCLK logic in a fence
next to it toward the AHB-Lite pins, and the half-bands in a fence at the east
end around group 3's tap. The rest of the CLK_D4 chain, on the centre tap,
takes the strip between the fences. A logic cell belongs to the domain of the
nearest register that it feeds. The fences hold for global placement only.
Each gate with a tree drives a single buffer beside it, which drives its
tree, and ``out_clk`` leaves from the output stream's CLK_D4 gate's buffer. Each
functional clock gate stands at the centre of its registers. Each reset stage
that resets registers of a divided clock is clocked at their tap and brought
with delay cells to the middle of those registers' latency range (R17, R23):
``rst_stage3_core`` and ``rst_stage3_stream`` from a leaf buffer of the centre
CLK tree, ``rst_stage3_cic2`` and ``rst_stage3_halfband`` from their own taps'
CLK gates, and each ``rst_stage3_group`` copy from its group's CLK gate.

Resets
------

``rst_n`` resets the CLK, CLK_D2 and CLK_D4 domains, and ``hresetn`` the HCLK
domain. Both are asserted asynchronously, except at the output FIFO, whose
reset follows the last ``out_clk`` pulse (below). ``rst_n`` is released asynchronously
and synchronized here. ``hresetn`` is the AHB-Lite bus reset, which the
system's reset controller releases synchronously to HCLK, so the HCLK registers
take it directly. A synchronizer of our own on ``hresetn`` would leave the slave
in reset for two HCLK cycles after the master has left it, and an access in
that window would be answered without being performed.

``rst_n`` goes through a two-register synchronizer on CLK (``rst_stage1``,
``rst_stage2``) and one more stage, ``rst_stage3``, which is built once for each
group (driving its ``rst_n`` port), once for the top's CLK logic and the
CLK_D4 logic of the centre tap, once for the second CIC, once for the
half-bands and once for the divider enables. Each copy is clocked at the tap
of the registers that it resets, by a CLK gate that passes every CLK edge, so
all copies see the same CLK edges. A last copy, ``rst_stage3_stream``, resets the
output FIFO and asserts two to three CLK edges after the others, as described
below. All copies release at the same edge (edge 0). In
``test_mode`` every reset pin follows its reset port through a bypass after
``rst_stage3``, so shifting never resets anything (R9). The HCLK registers take
``hresetn`` itself in every mode.

Reset of one domain alone:

- ``rst_n`` alone clears every CLK, CLK_D2 and CLK_D4 register: settings (shadow
  and active) return to their reset values, ``apply_pending``, the counters and
  the FIFO clear, and ``out_valid`` falls. The output FIFO, which drives
  ``out_valid``, ``out_i`` and ``out_q``, is cleared last. If ``rst_n`` falls
  between CLK edges n and n+1, a last ``out_clk`` pulse can still come at edge
  n+1, because the CLK_D4 enable is cleared synchronously. The FIFO's own reset
  stage, ``rst_stage3_stream``, therefore asserts at edge n+3 or n+4 (its
  two-register synchronizer decides which), and the outputs never change
  within the output valid time before an ``out_clk`` edge. It is released at
  edge 0 with the other copies. The SRAMs keep their contents, and the
  valid-history rule keeps them out of the sum. The HCLK side sees the CLK side
  in reset through a two-register synchronizer. An access waiting on the bridge
  then ends with an ERROR response, and every new access gets ERROR until the
  synchronizer shows the CLK side out of reset and the bridge is idle.
- ``hresetn`` alone clears the AHB-Lite slave and the HCLK end of the bridge.
  The CLK side keeps running and keeps its settings. An access caught by the
  reset is performed on the CLK side exactly or not at all, within 4 HCLK
  cycles (80 ns) of the fall of ``hresetn``, however short the reset, and no
  response is given for it. The HCLK side's copy of the CLK reset state resets
  to "out of reset" and shows the true state two HCLK edges later. The HCLK end
  accepts a new request only once it has seen the CLK end's acknowledge low
  since its own reset, so an access in the first cycle after ``hresetn`` is
  held with wait states until then and completes normally.

Minimum reset lengths:

- ``rst_n`` low for at least 16 CLK cycles (88.9 ns), so a group's ``rst_n``
  port is low for at least 19 CLK edges. ``beam_sum`` and ``cfg_rdata`` read 0
  while it is low, and the configuration bus is ignored. The HCLK side must see the
  CLK side in reset before it is released, so that a waiting access is ended and
  its request dropped. The reset state passes two HCLK registers, which takes at
  most three HCLK edges (60 ns). 16 CLK cycles leave one HCLK period of margin.
- ``hresetn`` low for at least 4 HCLK cycles (80 ns). The CLK end must see the
  request fall (three CLK edges, 17 ns) and drop its acknowledge, and the HCLK
  end must see that (three HCLK edges) before it can raise a new request. A
  shorter ``hresetn`` is safe but delays the first access by wait states.

Leaving ``test_mode`` requires a ``rst_n`` of at least the minimum length, with
CLK held low while ``test_mode`` changes.

Clock-domain crossings
----------------------

- HCLK to CLK: one request/acknowledge bridge (``cwbf_cdc_bridge``) carries every
  register access. The request and acknowledge are levels with a four-phase
  handshake, each through a two-register ``cwbf_sync``. Address, write data and
  read data are held stable while their qualifier is high. The request's
  payload (address, direction and write data) is loaded at the HCLK edge that
  raises the request, which happens only with the bridge idle, and it has no
  reset. The read data is not cleared by ``rst_n``. Either reset can therefore
  end an access, but neither can change what the other end samples.
- CLK reset state to HCLK: one ``cwbf_sync``.
- CLK to CLK_D2 and back (groups), CLK to CLK_D4 and back (top): synchronous, on
  the rising edges that the clocks share. Launch-to-capture skew on these paths
  is limited to 0.5 ns.
- ``mod_bit`` inputs are synchronous to CLK, ``out_ready`` to OUT_CLK.

Scan
----

Every flip-flop is on a chain, and chains stay inside one clock domain.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
   * - group
     - 0 to 2
     - CLK
   * - group
     - 3
     - CLK_D2
   * - top
     - ``scan_in[4g+c]`` to ``scan_out[4g+c]``
     - group g, chain c
   * - top
     - 16
     - CLK
   * - top
     - 17 and 18
     - CLK_D4
   * - top
     - 19
     - HCLK

No chain ends on a synchronizer's first stage. In the RTL the scan outputs are
tied low. The flow stitches the chains in a scan stage after the floorplan,
ordered by a trial placement.

Shift runs at the 40 ns test clock with the dividers bypassed. ``scan_en`` is
0 in functional operation and 1 in shift, and its change between the two
happens at the test clock, so at the top no path from it is timed against
CLK. The flow still repairs the shift paths for hold, with ``scan_en`` left
free while it does so.

Size
----

The first synthesis of the group at ``FINE_TAPS`` = 32 gave 5,771 cells
(5,361 logic cells, 2,162 flip-flops, 17 clock gates and the two SRAMs) and
140,100 um2 of standard cells before scan. ``FINE_TAPS`` = 32 is both the only
value with the full fine range (R2) and the one nearest the estimate of
14,000 cells, since every smaller value removes delay-line flip-flops. The
group is therefore planned at about 7,000 placed cells (6,865 after
placement with scan, port buffers and repair) in place of 14,000. The
difference is in the estimate, which counted the flip-flops at 63.5 um2 each
and about four logic cells per flip-flop, where the group's shift registers
need almost none.

Release 1.2 keeps the flip-flops (97 a channel) and adds the 48 phase and
window gates, 65 clock gates in all. Each channel exchanges the 32-to-1 tap
select and the serializer's load multiplexer for a 63-to-1 select and a 6-bit
index add. We estimate this at about 75 cells added and 63 removed a channel,
so that with the gates and their decodes a group grows by about 300 to 500
cells, about 1% of utilization in the same outline (R37). Its first
synthesis gave 6,699 cells, 928 more than the shift-register RTL's 5,771
above, so the estimate was short by about half (run 32).

The top's logic without the groups came to about 19,000 cells in a generic
mapping, against its estimate of 17,000. The CIC2 (907 flip-flops), the
clutter filter's 17 x 25 multiplier and the two half-bands hold two thirds of
it.

Floorplan
---------

Group. The core is sized from the synthesized cell area with scan flip-flops
counted (170,011 um2) and the two SRAMs (159,440 um2) at the starting
utilization of 56%:

- core area (170,011 + 159,440) / 0.56 = 588,300 um2, rounded to the site grid
  at 1.3:1 as 672.96 x 876.96 um (55.8%), die 682.56 x 884.52 um;
- bank 0 at the south-west corner flipped (MX) and bank 1 at the north-west
  corner (R0), both 416.64 x 191.34 um and unrotated, so their Metal4 supply
  pins cross the horizontal Metal5 straps and their pin edges face the central
  band;
- a 20 um halo on the banks' pin edges and 12 um on the sides;
- the east column beside the banks, 244 um wide, holds the ``mod_bit`` pins
  on the south edge and every other pin on the north edge, so the packers sit
  near the south pins and the popcount and ``beam_sum`` register near the
  north-east corner.

Release 1.2 keeps this outline, pins and bank places, so its larger
synthesis (6,699 cells, 177,256 um2 with scan flip-flops counted) started at
57.1% of the same core, one point over the figure that sized it. The
floorplan now lets neighbouring constant pins of an SRAM share one tie cell,
up to four pins a cell, where each pin had its own: 166 of the group's
some 300 tie cells go, and the group starts at 56.8% (run 48). Four pins
and their four diodes (below) make the kit's fanout limit of 8.

Each SRAM signal input has an antenna diode (``sg13g2_antennanp``) of its
own, fixed before placement at the free site nearest the pin in the three
rows nearest the SRAM's pin edge, and each read-data buffer, the gate that
an SRAM output drives, has one placed beside it: 376 diodes in the group.
They go in whatever a check finds, because neither check_antennas nor the
sign-off command sees the metal and the gates inside the SRAM, whose own
Metal2 comes to 72 times the gate area at an input (``A_ADDR[3]``, the
SRAM's LEF), 36% of the cumulative limit of 200. The route stage
puts back on its pin's net any diode that repair or the clock tree left on
another net, joins the clock pins' diodes, and stops unless every pin and
every such gate has its diode on its net within 40 um.

Top. The four groups stand in a row along the south edge, 29.76 um apart (the
nearest spacing under 30 um that keeps every group pin on the 0.48 um track
grid), groups 0 and 1 at R0 and groups 2 and 3 mirrored (MY), so that every
group's east column with its north pins faces the centre (R5). The top strip
runs along the north edge above them. It is sized from the top's cell area
with scan flip-flops counted at 56%, which gives 79 rows (298.6 um) in place of
the plan's 230 um, because the top holds about 33,000 placed cells against its
estimate of 17,000. The die is 2,880.00 x 1,254.96 um (2.29:1). The sum
register is fixed at the centre of the strip, so the longest ``beam_sum`` wire
is about 1.0 mm. The AHB-Lite pins start 800 um west of the centre and the
stream pins 800 um east of it, ``mod_bit[16g+k]`` stands on the south edge under
the group pin it feeds, and ``clk``, ``rst_n`` and the test pins are at the
north centre. The top routes signals on Metal2 to Metal5 and its supplies on a
TopMetal1 and TopMetal2 grid and ring, which reaches the groups' TopMetal1 pins
from TopMetal2. No TopMetal2 line is wider than 5 um, so the kit's TM2.bR
spacing rule does not bind.

Power grid of the group. Metal1 rails, TopMetal1 straps 2.2 um wide at a
75.6 um pitch (the group's supply pins), Metal5 straps 1.6 um wide at a 20 um
pitch over the SRAMs, crossing their Metal4 pins, and Metal5 straps 1.2 um
wide at a 37.8 um pitch over the core, one pair every ten rows. Metal5 runs
parallel to the rails, so a core strap can meet a rail only where it lies on
top of it. Laid over rails of their own net, the straps left channels that
the grid generator could not repair (PDN-0179), so each core strap stands
midway between two rails and joins the TopMetal1 straps, and the rails reach
TopMetal1 by their own via stacks between the straps. Signals route on Metal2
to Metal5, and the group draws nothing on TopMetal2.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - setup uncertainty
     - 0.167 / 0.333 / 0.667 / 0.6 ns
     - 3% of CLK, CLK_D2, CLK_D4 (and OUT_CLK), HCLK
   * - hold uncertainty
     - 0.05 ns
     - every clock
   * - modulator input
     - 2.5 ns of 5.555
     - from the mean CLK arrival at the input registers, because the chip's
       tree balances the modulators' clock to this block's insertion delay
   * - AHB-Lite
     - 11 ns in and out, of 20
     - outputs registered
   * - stream
     - 10 ns out, 10 ns in on ``out_ready``, of 22.22
     - against the ``out_clk`` pin
   * - skew within a domain
     - 0.6 ns
     - flat, over the top and all four groups
   * - CLK to a divided clock
     - 0.5 ns
     - launch to capture with OCV, both corners
   * - non-common clock latency
     - 1.5 ns at the slow corner
     - from the last cell that a tap's two gates share to the mean of their
       registers; 0.5 - 0.05 x (1.5 + 1.5) = 0.35 ns is then left for the
       difference between the two trees
   * - CLK_D2 offset at the read-side crossing
     - -0.05 to +0.05 ns
     - the CLK_D2 read registers against the CLK registers that they feed,
       so that the setup and hold skews of the 512 read-side pairs of a group
       lie on either side of zero
   * - insertion delay
     - 6.0 / 6.5 / 2.7 ns
     - CLK / divided clocks / HCLK
   * - hold buffers
     - under 8% of standard-cell area
     - two or three delay cells on each of about 45 SRAM inputs per bank
       (R6), about 2%
   * - static IR drop
     - 1.5% per level
     - the levels' drops add up to 3% per rail

Group port budgets. The group is timed against the top's paths. All count
from the mean CLK arrival at the group's registers, with every minimum at 0.

.. list-table::
   :header-rows: 1

   * - port
     - budget
     - derivation
   * - ``mod_bit``
     - input 2.8 ns
     - the top's 2.5 ns plus 0.3 ns for its input buffer and the wire from the
       die edge
   * - ``cfg_valid``, ``cfg_write``, ``cfg_apply``, ``cfg_addr``, ``cfg_wdata``
     - input 2.5 ns
     - 0.3 ns clock-to-Q in the top and up to 1.2 mm of repeated wire (1.1 ns)
   * - ``cfg_rdata``
     - output 2.5 ns
     - the same wire, a four-way group select and setup in the top
   * - ``beam_sum``
     - output 3.8 ns
     - the top needs 1.1 ns for 1.5 mm of wire in three repeated segments,
       1.65 ns for the four-input 6-bit add, 0.2 ns setup and 0.17 ns
       uncertainty (3.1 ns), plus 0.7 ns for skew and detours
   * - ``rst_n``
     - input 2.0 ns
     - release register, scan bypass and up to 1 mm of wire
   * - test and scan ports
     - 20% of the chain's clock period
     -

The wire figures rest on lumped loads, not extracted parasitics, and are
estimates until the top is routed.
