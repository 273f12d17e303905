=========================
Dursley-AOA specification
=========================

Dursley-AOA estimates the directions of arrival of up to four paths for every UE
and subband of one sounding reference signal (SRS) occasion. The baseband carries
four of these blocks, one per antenna panel. During an occasion the panel sweeps
32 analog beam probes, one per SRS symbol, and the channel estimator upstream
delivers 16-bit I/Q estimates for 4 UEs, 32 subbands and 32 probes. We accumulate
repeated symbols, store the occasion in one half of a ping-pong buffer and solve it
by orthogonal matching pursuit (OMP) against a 128-atom beam-pattern dictionary,
while the next occasion fills the other half. Path reports (direction and gain) and
per-beam powers leave on an AXI4-Stream to the beam manager. The dictionary, the
frequency ratios and the controls are loaded over the register ring.

The block is built on ASAP7 for 1.0 GHz with 18 SRAM macros and is closed flat as
one level, ``dursley_aoa``. Both solvers share the buffer's ports and the ring's
write path, so a partition would put budgets on the busiest nets. The plan first
counted about 50,000 standard cells. The first synthesis, at 6 lanes and with the
project's synthesis settings, gave 134,841 cells, among them 21,792 flip-flops and
303 clock gates, with about 18,363 um^2 of cell area (the lane trial record at the
first synthesis), and the planned size is now that count, with a ceiling of
270,000 cells. The first estimate was low for two reasons. It counted the
arithmetic as a larger-cell library maps it, while ASAP7's cells are small and
single-stage, so one adder bit or mux takes several of them. And the synthesis
settings chosen for 1.0 GHz (no ABC mapping, no adder map) map each of the 16
Gram-Schmidt multipliers to about 1,400 cells. The datapath was then pipelined
for timing, and the pipelined RTL synthesizes to 135,656 cells, among them 24,184
flip-flops and 309 clock gates, with 19,014 um^2 of cell area, or 36,590 um^2
with the 18 macros (run m2).

The RTL is frozen (section RTL freeze), and the layout figures name the routed
run that gave them. Every macro has a typical-only view, so figures that rest on
the macros' timing or power are estimates as well.
Ports, records, registers and the controller's procedures are specified in the
Dursley-AOA interface and are not repeated here.


Problem and data flow
=====================

A problem is one UE and one subband, that is, a complex vector ``y[p]`` over the 32
probes. An occasion holds 128 problems. The lower half of the band (subbands 0 to
15) is solved against dictionary group 0 and the upper half (16 to 31) against
group 1, by two solvers that run side by side. Subbands k and k+16 of one UE form a
pair, so an occasion is 64 pairs. Pair i is UE ``i div 16`` with ``k = i mod 16``.

Data moves through the block in five steps.

1. The ingress checks the framing of the estimate stream, accumulates the
   repetitions of each probe by read-modify-write in the buffer half that it owns,
   and sums the power of each beam.
2. A complete occasion leaves its half full until the solvers take it. Halves are
   filled and solved in order.
3. For each pair both solvers load their 32-entry measurement vectors and run up to
   four OMP iterations. An iteration sweeps the residual against all 128 atoms,
   picks the best atom, orthogonalizes it against the atoms picked before and
   removes it from the residual.
4. The squint stage turns each pick into a direction cosine, interpolated between
   grid points and rescaled by the subband's frequency ratio.
5. The report unit queues path, power, error and end records in a 16-record FIFO
   and sends them as packets.

The register ring runs on its own clock. The ring node answers its own registers
and passes core-domain requests through an asynchronous FIFO to ``aoa_regs``, which
executes them in order. Read answers come back through a second FIFO.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Module
     - Instances
     - Function
   * - ``aoa_ingress``
     - 1
     - Framing check, accumulation of repetitions, beam powers, power and error
       records
   * - ``aoa_meas_buffer``
     - 1
     - Eight 256x128 macros, ping-pong control, the ingress's read-modify-write
       port, one read port for each solver, solve and pair sequencing, end records
   * - ``aoa_solver``
     - 2 (``u_solver_lo``, ``u_solver_hi``)
     - One band: correlator, dictionary group, Gram-Schmidt unit and OMP sequencer
   * - ``aoa_correlator``
     - 1 per solver
     - ``SOLVER_LANES`` complex multiply-accumulate lanes (``aoa_corr_lane``), lane
       select, running pick with the neighbours' metrics
   * - ``aoa_dictionary``
     - 1 per solver
     - Four 256x64 macros, lane read ports, atom fetch port, table port
   * - ``aoa_gram_schmidt``
     - 1 per solver
     - Projections, basis vector and its energy, reciprocal, residual update,
       back-substitution of the gains, one 128x64 basis macro
   * - ``aoa_squint``
     - 1
     - Interpolation between grid points, rescaling by the frequency ratio,
       32-entry ratio table
   * - ``aoa_report``
     - 1
     - Report FIFO, arbitration by packet, AXI4-Stream master
   * - ``aoa_ring_node``
     - 1
     - Ring node in the ring domain, node registers, dictionary pair rule
   * - ``aoa_regs``
     - 1
     - Core-domain registers and table accesses, in order from the request FIFO
   * - ``aoa_async_fifo``
     - 2
     - Ring-to-core requests (57 bits) and core-to-ring answers (33 bits), 8
       entries each
   * - wrappers
     -
     - ``aoa_sram_256x128``, ``aoa_sram_256x64``, ``aoa_sram_128x64``,
       ``aoa_clock_gate``, ``aoa_sync``, ``aoa_reset_sync``

The package ``aoa_pkg`` holds the lane count ``LANES`` and every width used below.
``LANES`` may be any even value from 6 to 10. The plan set it after the first
synthesis to the value whose cell count comes nearest 50,000, and that is 6 (the
lane trial record at the first synthesis), so the design is built with 6 lanes.
The lanes are split equally between the solvers, so each has
``SOLVER_LANES = LANES/2`` lanes and a sweep takes ``ROUNDS = ceil(128/SOLVER_LANES)``
rounds.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 17 13 7 20 43

   * - Macro
     - Size (um)
     - Count
     - Use
     - Word
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - Measurement buffer, one macro per band, half and UE pair
     - Word ``(u mod 2)*128 + p*4 + (s div 4)`` holds subbands ``4*(s div 4)``
       to ``4*(s div 4)+3`` of UE u at probe p. Subband s sits at bits
       ``[32*(s mod 4) +: 32]``, I in the low 16 bits and Q in the high 16.
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8
     - Dictionary, four macros per group
     - Macro ``a mod 4`` holds atom a. Word ``(a div 4)*8 + w`` holds probes 4w
       to 4w+3, probe 4w+q at bits ``[16*q +: 16]``, I in the low byte and Q in
       the high byte.
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - Basis vectors, one macro per solver
     - Vector k (0 to 3) fills words 16k to 16k+15. Word 16k+w holds entries 2w
       (bits 31:0) and 2w+1 (bits 63:32), I in the low 16 bits and Q in the high
       16. Words 64 to 127 are unused.

In the measurement buffer, s is the subband within its band (0 to 15), and band b,
half h and UE u are held in macro ``m = 4*b + 2*h + (u div 2)``, instance
``u_meas_<m>``. For example, UE 3, subband 22 and probe 5 are in band 1 with s = 6,
so they sit in macro 5 + 2h, word 149, bits 95:64.

The macros have no write mask, so a dictionary word is always written whole. The
ring carries 32 data bits, and ``aoa_regs`` joins two ring writes into one word (the
interface, section Dictionary words). Every macro's inputs come from registers in
its pin channel, and its read data is registered there too. The one exception is
the dictionary's lane path, where the lane select sits between the macro output and
the lane's word register. The wrappers force ``ce`` low while ``scan_en`` is high,
so shifting the scan chains cannot overwrite a table.

Each macro has a typical view only. Timing derates it by 10% at every corner, so its
clock-to-output of 0.218 ns becomes 0.240 ns late, and its 0.050 ns setup and hold
apply at every corner. The kit ships an empty model for the 128x64 and models that
OR their writes for the others, so the project has its own behavioural model of each
size for simulation.


Ingress
=======

An estimate beat carries two subbands of one UE at one probe, and two beats fill
one buffer word. The ingress therefore needs one read and one write every two beats
and takes a beat every cycle. The first repetition of a probe is written, and later
ones are read, added and written back. Writing the first one keeps whatever the
half held from an occasion two back out of the new one. While the last repetition
of a probe is written, the ingress sums the beam power of each UE over the 32
subbands and then queues one power packet for the probe.

The framing rules, the error handling, the settings that travel with each occasion
and the rules for ``est_ready`` are given in the interface, sections Estimate
stream and Buffer halves.


Solver
======

Correlator
----------

The lanes work in lockstep on the probe index, one atom each. The residual reaches
all of them as one complex entry per cycle, and a round of 32 cycles correlates
``SOLVER_LANES`` atoms. Round j gives lane i the atom ``j*SOLVER_LANES + i``. A
dictionary word holds four probes, so a lane needs a new word every fourth cycle.
With three or four lanes a solver, the atoms of one round are consecutive and sit in
different macros, so every lane reads in the same cycle. With five, the fifth lane
shares a macro with the first and reads one cycle earlier. Lanes that fall past atom
127 in the last round (atom 128 at 6 lanes) make no read, and they are never picked
or used as neighbours. A sweep takes ``ROUNDS*32`` cycles.

A lane's request is registered in the dictionary's pin channel, the macro is read
in the next cycle, and the word is captured through the lane select at the end of
the cycle after that. The lane port therefore has a read latency of 3 cycles, like
the atom fetch and table ports, and the lanes take their first operands four cycles
after the sweep starts.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``SOLVER_LANES``
     - ``ROUNDS``
     - Sweep (cycles)
   * - 6
     - 3
     - 43
     - 1,376
   * - 8
     - 4
     - 32
     - 1,024
   * - 10
     - 5
     - 26
     - 832

Each lane picks the probe's entry out of its dictionary word with a two-flop copy of
the entry select of its own, registered a cycle ahead, so no single select drives
every lane.

The running pick keeps the largest metric among the atoms outside the support,
together with the metrics of the atoms on either side of it from the same sweep,
which the squint stage needs. At the end of each round the lanes' sums leave through
a shift chain, one atom a cycle, into a shared magnitude unit. The unit registers
the two squares as four carry-save rows, sums them into a metric register, and
compares that register with the best metric in the next cycle. At 6 lanes the pick
of a sweep is final 7 cycles after its last product.

The dictionary read in the lane path must land in one core cycle on top of the
macro's access time. The macro's clock-to-output (0.240 ns derated), the lane select
and the wire to the lane's word register share the 0.970 ns that the setup
uncertainty leaves, less the register's own setup. The early macro clock (section
Clock tree) gives this path its lead, 40 to 100 ps.

Gram-Schmidt unit
-----------------

The Gram-Schmidt unit builds one basis vector for each picked atom, removes it from
the residual and, after the last pick, computes the gains. It keeps the residual (32
entries of 17-bit I and Q) in flops, which the correlator reads one entry per cycle.
It also holds the picked atom's 32 entries while the vector is built and, for each
basis vector, its reciprocal, its shift and its coefficients against the later
atoms. The basis vectors themselves are in the basis macro. The macro's single port
binds the loop, and because each word holds two entries, the datapath handles two
complex entries per cycle. A complex product takes four real multipliers, so each
step uses at most eight multipliers and four squarers for its energy. The steps run
one after another, so they can share them.

The multipliers form one bank of eight 24x16 Booth units, two complex products a
cycle, and the bank is pipelined as follows. An entry is issued with its operand
selects registered, and in the next cycle each multiplier registers its own operand
a and the Booth digits of its b. Stage 1 forms the Booth rows and leaves each complex
product as a carry-save pair, and stage 2 adds the pair. Stage 3 accumulates a
projection or subtracts a term, and stage 4 saturates the result and writes it. An
entry issued in cycle t is therefore written at the end of cycle t+5, and a new entry
can be issued every cycle. The energy runs alongside stage 4. Four squarers register
three carry-save rows each, a compression stage reduces the twelve rows to a pair,
and the accumulator adds the pair, so an energy is final two cycles after its last
entry is written. The floor check, the bit length and the power-of-two test of
``E_k`` are registered, the divisor follows a cycle later, and the divider then
takes one cycle for each of its 16 quotient bits.

The plan first had a normalized basis, ``q_k = v_k/||v_k||``. That needs a
reciprocal square root, then the product ``c_a/||v_k||^2``, then 64 real multiplies
to normalize ``v_k`` before it is written. The square root alone is an iterative
chain of dependent multiplies and does not fit the 20-cycle slot that the loop gives
it, and the normalizing multiplies come on top of the eight multipliers that the
other steps need. We keep the basis unnormalized instead. Each vector
``v_k = d_a - sum_j mu_jk v_j`` costs one reciprocal of its energy
``E_k = ||v_k||^2``, which is a shift-and-subtract division with no square root and
no multiplier.

The loop rests on one identity. The residual r is orthogonal to every earlier basis
vector, so ``<v_k, r> = <d_a, r> - sum_j conj(mu_jk) <v_j, r> = <d_a, r> = c_a``,
the correlation that the sweep has already computed for the picked atom. The update
``r <- r - (c_a/E_k) v_k`` therefore needs no new inner product. After the last
pick the atoms relate to the basis through a unit upper triangular matrix,
``d_(a_i) = v_i + sum_(j<i) mu_ji v_j``, so the gains x with
``r_0 ~ sum_i x_i d_(a_i)`` follow from the basis gains ``z_j = c_(a_j)/E_j`` by
back-substitution, ``x_j = z_j - sum_(i>j) mu_ji x_i``. The diagonal is one, so no
division is needed, and the gains are the same as with the normalized basis. The
fixed-point steps are given under Arithmetic.

Loop budget
-----------

From the last product of one sweep to the first product of the next, at most 192
cycles may pass. The throughput rests on that bound. We count a loop as the solver's
assertion does, from the cycle of the last product to the cycle of the first product.
The fourth pick (k = 3) always ends its problem, so it never updates the residual,
and the longest loop is the one after the third pick (k = 2), which has two basis
vectors to project on. At 6 lanes its steps take the cycles below in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - Step
     - Work
     - Cycles
   * - Pick
     - Last accumulations and hand-over to the shift chain 3, shift to atom 127 1,
       magnitude rows 1, metric sum 1, compare and floor check 1
     - 7
   * - Project
     - Update start and fetch start 2, then 32 basis reads for ``A_0`` and
       ``A_1``, two entries a cycle, while the atom's 8 words are fetched
     - 34
   * - Scale
     - The projections leave the bank, ``U_0`` and ``U_1`` are scaled as each
       projection is final, and the subtraction reads start 2 cycles after
       ``U_0`` is issued
     - 8
   * - Subtract
     - 32 basis reads for the terms ``T_0`` and ``T_1``, forming ``V_2``
     - 32
   * - Drain
     - Read latency 2, operand register 1, multiply 2, subtract 1, saturate and
       square 1, compress 1, accumulate 1, giving ``E_2``
     - 9
   * - Reciprocal
     - Floor check and bit length 1, divisor 1, 16 division steps,
       ``g_2 = S_2(c_a)`` through the operand register, the multiply and stage 3
       4. The 16 basis writes of ``V_2`` run during the division.
     - 22
   * - Update
     - 16 residual word updates issued one a cycle, the last one through the
       operand register, the multiply, the subtraction and the write 5
     - 21
   * - Drain
     - Compress 1, accumulate 1, giving ``Er``
     - 2
   * - Next sweep
     - Threshold check 1, request and dictionary read 4, first operand 1
     - 6
   * - Total
     - 51 cycles of margin against 192
     - 141

The two read steps take 16 cycles for every earlier basis vector. After the first
pick (k = 0) nothing is projected and the subtraction passes the 16 words of
``16*d_a`` through the bank, so that loop takes 84 cycles, and the loop after the
second pick takes 110. The plan had scheduled a loop with three basis vectors in
161 cycles, or 162 with the registered pick metric. No such loop is run, because
the fourth pick always ends its problem.

Each solver checks the bound with an assertion. At the last product of every sweep
that follows another sweep of the same problem, it asserts that at most 192 cycles
passed between the earlier sweep's last product and this sweep's first product.
The assertion is on in every bench run, so a loop over the bound fails the run.

Two intervals of a problem lie outside that assertion. The first is the start, from
the solver's start to the first product, which loads the 32 measurement entries at
read latency 3 and forms the energy of the loaded vector. The second is the last
iteration, which skips the residual update and ends with the back-substitution of
the gains. At 6 lanes the start takes 45 cycles to the first product. The last
iteration, after the fourth pick, reads three basis vectors in each read step and
takes 163 cycles from the last product until the solver is done. The workload run
covers both with its pair figure (section Throughput).


Arithmetic
==========

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity, and ``>>`` shifts an unsigned value. ``sat_W(x)``
clamps x to the W-bit signed range ``[-2^(W-1), 2^(W-1)-1]``. A result called exact
keeps every bit. A term ``(X + 2^11) >>> 12`` rounds to nearest, with halves
rounded up. Complex values have I and Q parts, and each rule applies to both unless
it says otherwise. The reference model follows these rules bit for bit and writes
the bench's expected records.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Quantity
     - Symbol
     - Bits
     - Format
   * - Estimate, stored entry
     - y
     - 16
     - Signed integer
   * - Residual
     - r
     - 17 (``RES_W``)
     - Signed integer, one guard bit above y
   * - Dictionary entry
     - d
     - 8
     - Signed integer
   * - Correlation
     - c
     - 32 (``CORR_W``)
     - Signed, exact
   * - Pick metric
     - m
     - 44 (``MAG_W``)
     - Unsigned, exact
   * - Basis vector entry
     - V
     - 16 (``VEC_W``)
     - Signed, 4 fraction bits (1/16 of a dictionary LSB)
   * - Projection
     - A
     -
     - Signed, exact
   * - Coefficient
     - U
     - 20 (``COEF_W``)
     - Signed, 12 fraction bits
   * - Basis vector energy
     - E
     - 38 (``ENERGY_W``)
     - Unsigned, exact
   * - Reciprocal
     - M
     - 17
     - Unsigned, ``2^15 < M <= 2^16``
   * - Gain
     - g, x
     - 24 (``GAIN_W``)
     - Signed, 8 fraction bits
   * - Residual energy
     - Er
     - 40 (``RENERGY_W``)
     - Unsigned, exact
   * - Beam power
     - P
     - 37
     - Unsigned, exact
   * - Grid offset
     - delta
     - 15
     - Signed, in units of 2^-14 of a grid step
   * - Direction cosine
     - u, angle
     - 16
     - Signed Q2.14
   * - Frequency ratio
     - ``ratio_s``
     - 16
     - Unsigned Q1.15
   * - Report gain
     - G
     - 16
     - Signed, 7 fraction bits

A gain relates residual units to dictionary units, so a path of gain x contributes
``x * d_a`` to the measurement vector.

Accumulation and beam power
---------------------------

With ``R = 2^log2R`` repetitions, the stored entry of UE u, subband s and probe p
is the sum over the repetitions of ``y >>> log2R``. It cannot overflow 16 bits,
because each term lies within ``2^15/R``. The beam power ``P(u, p)`` is the sum over
the 32 subbands of ``I^2 + Q^2`` of the final stored entries.

One problem
-----------

Two floors stop a problem, ``MAG_FLOOR = 1024`` on the pick metric and
``ENERGY_FLOOR = 2^18 = 262,144`` on a basis vector's energy. The reference model
holds the same two values and is kept in step with ``aoa_pkg`` by hand. L is the
path limit (1 to 4) and the threshold is a 32-bit unsigned value, both as sampled
for the occasion.

1. Load ``r[p] = y[p]`` sign extended, and ``Er = sum_p rI^2 + rQ^2``.
2. For k = 0 to L-1:

   a. Stop if ``(Er >> 8) < THRESHOLD``.
   b. Sweep every atom a with ``cI = sum_p dI*rI + dQ*rQ`` and
      ``cQ = sum_p dI*rQ - dQ*rI``, and form ``m_a = (cI >>> 8)^2 + (cQ >>> 8)^2``.
      The pick a is the atom with the largest ``m_a`` outside the support, ties
      going to the lower index. ``m_l = m_(a-1)`` (0 if a = 0) and
      ``m_r = m_(a+1)`` (0 if a = 127) come from the same sweep, whether or not
      those atoms are in the support.
   c. Stop if ``m_a < MAG_FLOOR``. This pick is not a path.
   d. For each earlier basis vector j < k, with ``V = V_j[p]`` and ``d = d_a[p]``,
      form ``AI = sum_p VI*dI + VQ*dQ`` and ``AQ = sum_p VI*dQ - VQ*dI``, then
      ``U_j = sat_20(S_j(A_j))``. The new vector is
      ``V_k[p] = sat_16(16*d_a[p] - sum_j T_j[p])`` with
      ``T_jI = (UI*VI - UQ*VQ + 2^11) >>> 12`` and
      ``T_jQ = (UI*VQ + UQ*VI + 2^11) >>> 12``, each term rounded on its own before
      the sum. Its energy is ``E_k = sum_p VI^2 + VQ^2``.
   e. Stop if ``E_k < ENERGY_FLOOR``. This pick is not a path.
   f. ``n_k`` is the bit length of ``E_k`` (``2^(n_k-1) <= E_k < 2^n_k``) and
      ``M_k = floor(2^(n_k+15) / E_k)``. The scaling is
      ``S_k(X) = (X * M_k) >>> (n_k - 1)``, and the gain is
      ``g_k = sat_24(S_k(c_a))``.
   g. Update every residual entry with ``V = V_k[p]``,
      ``rI = sat_17(rI - ((gI*VI - gQ*VQ + 2^11) >>> 12))`` and
      ``rQ = sat_17(rQ - ((gI*VQ + gQ*VI + 2^11) >>> 12))``. ``V_k`` is written to
      the basis macro and ``Er`` is recomputed from the updated residual.
   h. Path k is valid with atom a, ``m_l``, ``m_a`` and ``m_r``. Atom a joins the
      support, and ``U_j(k)`` for j < k is kept.

3. For the n valid paths, ``x_(n-1) = g_(n-1)`` and, for j = n-2 down to 0,
   ``x_j = sat_24(g_j - sum_(i>j) P_ji)`` with
   ``P_jiI = (UI*xI - UQ*xQ + 2^11) >>> 12`` and
   ``P_jiQ = (UI*xQ + UQ*xI + 2^11) >>> 12``, where ``U = U_j(i)`` is the
   coefficient of atom i on basis vector j and ``x = x_i``. Each term is rounded on
   its own, the sum is exact, and there is one saturation at the end.
4. The solver returns, for paths 0 to 3 in pick order, the valid bit, the atom,
   ``m_l``, ``m_a``, ``m_r`` and x. Every field of an invalid path is 0.

The fraction bits follow from the scaling. Since ``V = 16*v``, the energy is
``E_k = 256*||v_k||^2`` and ``S_k(X)`` is ``X * 2^16 / E_k = 256 * X / ||v_k||^2``.
Applied to ``c_a`` it gives ``g = 256*z``, a gain with 8 fraction bits. Applied to
``A_j = 16*<v_j, d_a>`` it gives ``U = 4096*mu``, a coefficient with 12 fraction
bits. The products ``g*V`` and ``U*V`` then carry 12 fraction bits more than r and
V, which the shift by 12 removes.

An all-zero problem stops at its first pick, because every metric is 0. A noiseless
single path stops at its second pick, because the first update leaves only rounding
in the residual. No divider therefore sees zero, and no atom is picked twice.

As an example, take one path of gain 40 on an atom whose 32 entries are all
90 + 90j. Then ``||d||^2 = 518,400``, ``E_0 = 132,710,400``, ``n_0 = 27`` and
``M_0 = 33,140``. The correlation is ``c = 20,736,000``, so ``g_0 = 10,239``
(39.996, the truncation of M costs one LSB) and the report gain is 5,119 (39.99).
The update leaves ``r = 3600 - ((10,239*1,440 + 2^11) >>> 12) = 0`` in every entry,
and the next sweep stops at the metric floor.

Squint
------

For each path with atom a, metrics ``m_l``, ``m_a`` and ``m_r``, valid bit and gain
x, in a problem of subband s (0 to 31 over the whole band):

- An invalid path gives angle 0 and gain 0.
- ``delta = 0`` if a = 0 or a = 127, if a-1 or a+1 is the atom of an earlier valid
  path of the same problem, or if D = 0. Otherwise ``D = 2*m_a - m_l - m_r``,
  ``N = m_r - m_l`` and ``delta = sign(N) * floor(|N| * 2^13 / D)``, so that
  ``|delta| <= 8192``, half a grid step.
- ``u = (2a - 127)*128 + (delta >>> 6)`` is the direction cosine on the grid in
  Q2.14. Atom a sits at ``(2a - 127)/128`` and the grid step is 1/64 (256 in
  Q2.14).
- ``angle = clamp((u * ratio_s) >>> 15, -16384, 16384)``.
- The report gain is ``G = sat_16(x >>> 1)``.

For example, atom 80 with ``m_l = 100``, ``m_a = 400`` and ``m_r = 300`` gives
D = 400, N = 200 and delta = 4096, a quarter step toward atom 81. Then u = 4288
(0.2617), and a ratio of 32,112 (0.98) gives an angle of 4202 (0.2565).

The phase shifters are set for one design frequency, so the beams squint across the
band. ``ratio_s`` is meant to be the centre frequency of the subband's dictionary
group over the subband's own frequency. Every ratio is 1.0 (0x8000) after reset.


Squint stage and reports
========================

The squint stage takes a pair only while it is idle, and the solvers hold their
outputs until then. It captures all eight paths and their report gains at the
take, so the solvers start the next pair at once, and then works the paths one at
a time, with an iterative divider that produces one quotient bit per cycle. A path
takes 35 cycles: a select step that registers the path's atom and metrics, a load
step, a negate step, 14 divider steps, a scale step, 16 steps of the shift-add
multiplier and a store step that keeps the path's angle. Once the eighth angle is
stored, the stage offers the pair's eight records to the report unit on
consecutive cycles, so a pair packet holds the report stream for eight cycles,
plus the report unit's idle cycle between packets. With the stream free, the stage
is idle again 290 cycles after the take (280 for the paths, 8 for the records, one
for the report unit's grant and one for the last record to be taken), far less
than the pair interval of about 6,000.
The divider has a trial subtractor of its own, separate from the numerator's.

The ratio table has 32 entries and is loaded over the ring. Its read is registered,
and the multiplier takes the ratio from that register. A ring read of a ratio
therefore waits one core cycle longer than a register read.

The solve control in ``aoa_meas_buffer`` starts both solvers together on pair i.
The pair ends when both are done and the squint has accepted its paths, and then the
next pair starts. After the squint has pushed the last pair's packet, the control
queues the end record with the occasion number and the count of valid paths. The
solve stays active until then, so that a ratio write waiting for the solve cannot
change the table while the squint still works on the last pair. The report unit
arbitrates between the ingress, the squint and the end records by packet (the
interface, section Report stream).


Throughput
==========

Only the sweeps depend on the lane count. A pair takes at most four sweeps, four
loops of 192 cycles and 36 cycles to start the pair. At 8 lanes that is
4 x 1,024 + 4 x 192 + 36 = 4,900 cycles, and at the 6 lanes of the design as built
it is 4 x 1,376 + 4 x 192 + 36 = 6,308 cycles. The start loads 32 measurement
entries at read latency 3, which alone takes 35 cycles, so the energy of the loaded
vector and the hand-off of the previous pair to the squint have to come out of the
last iteration, which skips the residual update. The pair bound therefore holds
only while every loop stays within 192 cycles and the start and the last iteration
together stay within 228. As built, the start takes 45 cycles and the last
iteration 163 (section Loop budget). At 6 lanes a pair of four-path problems
therefore takes exactly 45 + 4 x 1,375 + 84 + 110 + 141 + 163 + 2 = 6,045 cycles:
the start, four sweeps of 1,375 cycles from first to last product, the loops after
the first three picks, the last iteration, and 2 cycles from both solvers' done to
the next pair's start. The bench checks the loops with the solver's assertion, and
every pair interval of the workload's first occasion against this figure.

An occasion takes 64 pairs. We allow 6,400 cycles more for the start of the solve
after the last estimate beat and for the last pair's squint, report and end record.
With every loop at its bound, an occasion then takes 64 x 4,900 + 6,400 = 320,000
cycles at 8 lanes and 64 x 6,308 + 6,400 = 410,112 cycles (410 us at 1 GHz) at 6
lanes, both well inside the 625 us sounding period.

The bench's workload run prints three figures. ``FIGURE lanes`` is ``LANES``.
``FIGURE occasion_cycles`` is counted from the last estimate beat of an occasion
sent while both solvers are idle to its end record, with ``rpt_tready`` high and
the next occasion arriving meanwhile. ``FIGURE pair_cycles`` is the longest
interval between pair packets in that occasion, and the run fails when it exceeds
``4*ROUNDS*32 + 4*192 + 36`` cycles. The workload sets four paths and no threshold
on random multipath data, so every problem takes all four iterations. The goals on
these figures are:

- ``bench_lanes`` from 6 to 10,
- ``bench_occasion_cycles`` at most 625,000, the sounding period,
- ``bench_occasion_cycles - 2097152/bench_lanes`` at most 57,856
  (``occasion_cycles_beyond_sweeps``).

In the third goal, 2,097,152 is 64 pairs x 4 sweeps x 8,192, the sweeps' share if a
sweep took exactly ``8192/LANES`` cycles, and 57,856 is 320,000 - 262,144, that is
64 x 804 + 6,400. At 6 and 10 lanes ``ROUNDS`` rounds up, so a sweep takes 10.7 and
12.8 cycles more than ``8192/LANES``, or 2,731 and 3,277 cycles an occasion, which
the goal does not allow for. There the goal holds only if the loops stay on average
about 11 and 13 cycles under their bound.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Occasion at the 192-cycle bound
     - Third goal at that bound
   * - 6
     - 410,112
     - 60,587 (fails)
   * - 8
     - 320,000
     - 57,856
   * - 10
     - 270,848
     - 61,133 (fails)

At 6 lanes the workload run gave the figures below, once for the lane trial at the
first synthesis and once on the RTL as built. The pipelining added 34 cycles to a
pair, and the squint stage's store step and back-to-back records 9 cycles to an
occasion. The third goal is met because the loops as built (84, 110 and 141 cycles) stay
well under the bound, and it would fail for loops within about 11 cycles of it on
average.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Lane trial
     - As built
   * - ``bench_lanes``
     - 6 to 10
     - 6
     - 6
   * - ``bench_occasion_cycles``
     - at most 625,000
     - 384,990
     - 387,183
   * - ``occasion_cycles_beyond_sweeps``
     - at most 57,856
     - 35,465
     - 37,658
   * - ``bench_pair_cycles``
     - at most 6,308 (bench check)
     - 6,011
     - 6,045


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``clk``
     - 1.000 ns
     - 10 ns
     - 3% of the period
     - 8 ps
   * - Ring
     - ``ring_clk``
     - 8.000 ns, asynchronous to ``clk``
     - 10 ns
     - 3% of the period
     - 8 ps

Setup and hold are timed at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), with 5%
on-chip variation on cells and nets and 10% on the macros.

Two asynchronous FIFOs carry all data between the domains. Their Gray pointers
cross through two-flop ``aoa_sync`` cells, and their entries are flops written in
the write domain. The read side loads the entry at its read pointer into a head
register every cycle and registers the empty flag from the pointers of the previous
cycle, so the crossing ends at the head register. A new entry therefore shows one
read-clock cycle later than a direct compare would give. A pop empties the head for
one cycle while the next entry is read, so the read side of each FIFO takes at most
one entry every other cycle of its clock. The synchronized solve status and each
domain's reset also cross through ``aoa_sync``. Every crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns together with
``set_false_path -hold``, and so are the two asynchronous reset inputs.

Each reset port (``rst_n``, ``ring_rst_n``) asserts asynchronously into an
``aoa_reset_sync``, two flops with an asynchronous clear. Its output is registered
once more, and the rest of the domain sees that synchronous, active-high reset tree
(``rst``, ``ring_rst``). Control state is reset and pure data pipelines are not, so
every data flop is a plain scan flop, which matters because ASAP7 has no scan flop
with a reset. The handshake outputs ``est_ready``, ``rpt_tvalid`` and
``ring_out_valid`` are also ANDed with the synchronizer's asynchronously asserted
output, so no port accepts a transfer from the first instant of its domain's reset.
Each domain's reset reaches the other domain through an ``aoa_sync``, and every
FIFO side is reset by its own domain's reset or by the other's synchronized one. A
FIFO side in reset reads as empty and not full and ignores its enable. What each
reset does and its minimum length are given in the interface, section Resets.

There are two modes, functional (``func``) and scan shift (``shift``). In shift mode
``scan_en`` and ``test_mode`` are held at 1 and both clocks run at 100 MHz.
``test_mode`` bypasses the reset synchronizers, so that the scan ports control the
resets. Scan is full, with 16 chains split by clock domain, stitched by location
after global placement, and a lockup latch wherever a chain passes from one clock to
another. No chain ends on a synchronizer's first stage. ``scan_out`` is tied low in
the RTL until the chains are stitched.

``scan_en`` reaches its 24,180 flops through a buffer tree built by location
when the chains are stitched: a ``BUFx4f`` for each group of at most 32 flops,
and above them a ``BUFx12f`` for each group of at most 8 buffers, until the
port drives 8 or fewer. Every signal port meets the logic through a buffer of
its own. Since the chains are reordered and timing is repaired after the port
buffers are placed, the flow checks every port after its last timing repair
and buffers again any port that has lost its buffer. No internal net may carry
a port's name, since the netlist writer does not escape a net name's brackets
and would join such a net to the port: a scripted ECO after routing renames
any that the reordering left behind (run m4 had 12), with the wiring
unchanged.

Every register bank of 4 bits or more that holds its value under an enable is
clocked through an ``aoa_clock_gate``, the kit's ICG with its test enable on
``scan_en``. Counters and one-bit controls use plain enables.

Flops, clock gates, clock buffers and lockup latches are LVT. Logic may use LVT, RVT
and SLVT, and SLVT must stay at or below 25% of the instances that carry logic
or clock on the routed design (fill, taps, decaps and other physical-only cells
are not counted). The SLVT flops, latches and clock gates are on the flow's
don't-use list, since in run m4 the timing repair had swapped 207 scan flops to
SLVT. The platform's don't-use list (every cell below
x1 drive, ``*xp*`` and ``*x1p*``) stays. Scan flops and clock gates are taken off it
and ``DFFHQx4`` is added, since it has no scan twin. Synthesis runs with ``-noabc``
and an empty adder map, because ABC's delay script reached 36% SLVT on a similar
block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Functional budget, each way
   * - Estimate stream
     - ``est_*``
     - West
     - 0.4 ns of ``clk``
   * - Path reports
     - ``rpt_*``
     - East
     - 0.5 ns of ``clk``
   * - Register ring
     - ``ring_*``
     - North
     - 3.6 ns of ``ring_clk``
   * - Reset, test and scan
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - 30% of the ``clk`` period

In shift mode every port has 30% of the 10 ns period. Budgets count from the mean
clock arrival at the port registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF, so the flow loads the
RVT library too.


Floorplan
=========

Outline
-------

The outline is a rectangle 1.5 times as wide as it is tall, sized for 52%
utilization with the macros counted. The macros cover
8 x 1,404.48 + 8 x 702.24 + 2 x 361.15 = 17,576 um^2. With A the core area and C the
cell area, ``A = (17,576 + C) / 0.52``, ``W = sqrt(1.5*A)`` and ``H = W/1.5``.
The plan expected 5,000 to 9,000 um^2 of cells, which gives the outlines below.

.. list-table::
   :header-rows: 1

   * - Cell area (um^2)
     - Core (um)
     - Middle band (um)
     - Cells' share of the area left by the macros
   * - 5,000
     - 255.2 x 170.1
     - 44.1
     - 19%
   * - 9,000
     - 276.9 x 184.6
     - 58.6
     - 27%

The outline script rounds the height to a multiple of eight rows (2.16 um) and
takes the width from the area, with a 2.16 um margin between die and core. The
outline is fixed at RTL freeze from the synthesized area, and the die area then
joins the goals. Every position below is derived from it.

The first synthesis gave about 18,363 um^2 of cells at 6 lanes (the lane trial
record at the first synthesis), twice the plan's upper figure. At 6 lanes the
outline was then a core of 323.3 x 216.0 um and a die of 327.6 x 220.3 um, at 52%
utilization and an aspect of 1.5, and the figures below are derived for that
outline. The pipelined RTL has 19,014 um^2 of cells in the synthesis report, and
19,390.5 um^2 in the database that the outline script reads (tie and port cells
counted).

The RTL is frozen at commit ``1fd1ab6`` (section RTL freeze). The frozen outline,
from run m3's synthesis of that RTL, is a core of 329.13 x 216.00 um and a die of
332.59 x 220.32 um (1.510:1), sized for 52.00% utilization from 19,390.5 um^2 of
cells and 17,576.1 um^2 of macros; the floorplan check of run m3 read 51.12%
utilization of the placed database at the floorplan. The figures below were
derived for the 327.6 um die of the first synthesis and move by about 2% at the
frozen outline; the floorplan check holds the macro rows, channels and pins of
the frozen outline.
It leaves a middle band of 90.0 um, and the cells take about 35% of the area left
by the macros.

Macro rows and channels
-----------------------

.. code-block:: text

             north edge: ring pins over group 0, routed south on M5
    +---------+------------------------------------------------------+---------+
    | ingress |  D|ch|D   D|ch|D    group 0    D|ch|D   D|ch|D group 1|ch| B1 |  42 um
    |         +------------------------------------------------------+---------|
    |  west   |  lanes lo      GS lo, residual | lanes hi      GS hi, residual |  90 um
    |  pins   |                ring node, regs |                     squint    |
    +----+----+------------------------------------------------------+ report  |
    | B0 |ch|  M|ch|M   M|ch|M   lower band    M|ch|M   M|ch|M upper band| east|  84 um
    +----+--------------------------------------------------------------+pins-+
             south edge: clk in the middle channel, reset, test and scan east

The fakeram pins all sit on the macro's left edge on M4, so the macros are placed
in pairs, the left one mirrored (MY), with their pin edges facing a 16 um channel.
A pair is 16.72 + 16 + 16.72 = 49.44 um wide.

The measurement row runs along the south edge from the west. It starts with the
lower band's basis macro B0 (MY) and its own channel, then follows with the four
pairs in macro order, so the lower band (macros 0 to 3) lies in the west half and
the upper band (4 to 7) in the east half. The dictionary row runs along the north
edge from the east, starting with the upper band's basis macro B1 (R0) and its
channel, then group 1 and group 0 westward. Each row is
16.72 + 16 + 4 x 49.44 = 230.48 um long. Measurement macros are 84 um tall and
dictionary macros 42 um, so at any x the macros take at most 126 um of the height.

Rows are 0.27 um tall, 800 of them across the core. Rows stop 1 um short of
every macro edge, so a channel holds 14 um of rows. The macros sit flush with the
core edges, so no row in the core is shorter than 14 um, and every row gets its
taps. A channel holds the input and output registers of its macros and their hold
buffers. We budget one to five hold buffers for each macro input.

.. list-table::
   :header-rows: 1

   * - Channel
     - Registers
     - Register area (um^2)
     - Hold buffers (um^2)
     - Row area (um^2)
     - Fill
   * - Measurement pair
     - 532
     - 194
     - 20 to 101
     - 1,176
     - 18% to 25%
   * - Dictionary pair
     - 276
     - 101
     - 11 to 54
     - 588
     - 19% to 26%
   * - Basis macro
     - 137
     - 50
     - 5 to 27
     - 302
     - 18% to 25%

The register counts take every macro input and output (138 and 128 for a 256x128,
74 and 64 for a 256x64, 73 and 64 for the 128x64) and the areas take ``SDFHx1``
(0.36 um^2) and ``BUFx2`` (0.07 um^2). The basis channels also open onto the free
space above B0 and below B1.

Middle band and regions
-----------------------

The middle band is H - 126 um tall, 90.0 um or 333 rows. Each
solver's lanes sit in the band under their own dictionary pairs, with only the
lanes' word registers in the channels, and its Gram-Schmidt unit and residual sit
between its lanes and its measurement macros. Each solver's cells are kept in their
half of the core by an inclusive region, and other cells may use either half. The
ring node and ``aoa_regs`` sit in the lower half under the ring pins.

The rows leave W - 230.48 = 92.8 um free at one end. The ingress takes the
north-west corner (42 um tall) and the west end of the band, close to the west pins.
The squint stage and the report unit take the south-east corner (84 um tall), close
to the east pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``est_*``
     - West
     - M4
     - From the top of the measurement row (84 um) to the north edge
   * - ``rpt_*``
     - East
     - M4
     - Along the south-east corner, below 84 um
   * - ``ring_*``
     - North
     - M5
     - West half, over the north-west corner and group 0's dictionary macros
   * - ``clk``
     - South
     - M5
     - In the measurement pin channel nearest the middle of the core
   * - ``rst_n``, ``test_mode``, ``scan_*``
     - South
     - M5
     - East of the measurement row

The macros block M1 to M4 only, so the ring pins reach the ring node on M5 over
the dictionary row, 42 um or more, which the 3.6 ns budget covers easily. The clock
enters the middle band through a pin channel, so the tree's root sits at the centre
of the block.

Routing and the M7 reserve
--------------------------

Signals route on M1 to M7 and the power grid uses M8 and M9. M7 runs vertically at
a 0.064 um pitch, so the core has 5,051 M7 tracks. One track in three, 1,684 of
them, is kept free for the top's routing over the block by an obstruction one wire
wide on each reserved track. The M7 power straps take 2 of
every 24 tracks, all on free tracks, so the block's signals keep 14 of every 24 M7
tracks (58%). The wide buses of the correlator run mostly on the horizontal layers,
and the vertical traffic between the dictionary row, the band and the measurement
row has M3, M5 and the rest of M7.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps (each net)
   * - M1, M2
     - Horizontal
     - Rails on every row, 0.018 um
   * - M4
     - Horizontal
     - The macros' own supply stripes
   * - M5
     - Vertical
     - 0.12 um every 5.4 um, over the macros too, joining their M4 stripes
   * - M6
     - Horizontal
     - 0.288 um every 5.4 um
   * - M7
     - Vertical
     - One wire (0.032 um) on a free track, VDD and VSS side by side every 24
       tracks (1.536 um)
   * - M8
     - Horizontal
     - 1.6 um every 10.8 um
   * - M9
     - Vertical
     - 1.6 um every 10.8 um, the block's supply pins

M6 and M8 both run horizontally, so the M7 straps join them through ordinary vias
instead of stacks that would cut further M7 tracks. The M6 to M7 and M8 to M9 vias
use cut pitches that the kit's rules accept.

The limit is 2.5% per rail at the typical corner, 17.5 mV of 0.70 V on VDD and on
VSS each. Sign-off holds the block's grid to it with the M9 pins held ideal. The
top's drop down to our M9 pins adds to the block's, so for chip integration the
block claims half of the 2.5%, 1.25% (the Dursley-AOA integration notes, section
Power). The macros count 2.0 mW each, 36 mW in all. We take 40 mW for the standard
cells until the workload's activity on the routed netlist gives the figure, so the
block draws about 76 mW, or 110 mA per rail, about 1.1 W/mm^2 over the core (all
estimates).

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (mV)
   * - M1 and M2 rails
     - 2.0
   * - M5 straps
     - 2.0
   * - M6 and M7 straps
     - 4.0
   * - M8 straps (M9 is the pin)
     - 2.0
   * - Vias from M2 to M9
     - 5.0
   * - Margin
     - 2.5
   * - Total
     - 17.5

A hand estimate with this grid at a local density of 3 W/mm^2 gives about 4 mV,
mostly in the via stacks and the single-wire M7 straps. A rail segment between M5
straps, for instance, carries about 2.3 uA/um at 28 ohm/um over 5.4 um and drops
0.2 mV. The sign-off IR check gives the real figure at the workload's power.

Clock tree
----------

The core tree starts at the ``clk`` pin in the middle channel. It is built to meet
the 60 ps clock-pin slew of sign-off at the slow corner too. The tree builder's
sink clusters are at most 20 um across, and its clock wires are estimated with
M5's resistance and capacitance, where the trunks are routed.

Several clock gates serve registers in two or three macro channels at once (the
ingress's ring and power gates, the measurement buffer's ingress gate, the
request FIFO's entry gates). Built as one tree, such a branch had its buffers in
one channel and leaf nets that crossed a 33 um macro to the registers of the next,
and once routed those leaves read up to four times their estimate: in run m4 the
ingress's gated branches arrived up to 143 ps later at global route than at the
tree stage. Before the tree is built, the flow therefore groups each gate's
registers by distance (a register joins a group when it lies within 20 um of one
of its members), gives every further group a copy of the gate with the same
enable and test inputs, and places each gate in the middle of its own group. In
run m5 that made 45 copies of the 309 gates. After the tree, each gate is sized
up until its output slew is within 30 ps at SS.

The tree builder balances the gated branches against the free ones only coarsely
(register arrivals from 267 to 675 ps at SS in run m2), so after it the flow
balances the register trees itself. It measures the arrival at every register
clock pin and, from the root down, puts a chain of LVT buffers ahead of each tree
cell whose whole branch arrives early, so that no register is pushed past the
99.5th percentile of the arrivals. A register that shares its net with later ones
gets a chain of its own when it is still more than 40 ps early (in run m4 one port
register stayed 140 ps before the target that way). In run m5 the balancing took
851 buffers and left the ``clk`` registers between 530 and 563 ps at SS. The
ring tree is small and serves the ring node and the ring side of the FIFOs.

Each macro's clock pin (25 fF) then gets a strong buffer of its own
(``BUFx12``) beside the pin, fed from the tree above the nearest leaf, and runs
ahead of the channel registers that launch its inputs. That lead serves hold at
the macro inputs. There are 1,842 of them, each needing 50 ps plus 8 ps of
uncertainty at FF, while a channel scan flop gives about 42 ps, and the macro's
view is typical-only, so its hold need does not shrink at FF as the flop's delay
does. The lead costs the macro inputs setup slack and gives the same to the
macro outputs, which the lane select path uses. Every macro input is registered
in its channel, so the flow takes each macro's lead from its own input paths: the
setup slack they would have with no lead, less 40 ps for routing, held between 40
and 100 ps. It feeds the macro's buffer from the highest tree net that is still
late enough, takes up the rest with small buffers, and measures and feeds again
in up to three rounds, since each feed loads the net above it. In run m5 the input
slack allowed the full 100 ps at every macro, but the rounds left the leads
between 28 and 95 ps, and after the tree stage's repairs the macro clock report
read 40 to 117 ps. 2,224 hold buffers stood in front of the macro pins (5,982 in
run m4), 1.2 for each pin (the record of run m5).

The feed's delay model misses where the wire is long, so after the feed rounds
up to five more rounds measure every macro and correct it without moving the
feed's wires, with small trim buffers beside the macro's buffer, or with its tap
taken one tree level higher. The lead above is taken late against late, but a
hold check launches on the registers' early arrival, and the 5% derates on
clock paths that part at the clock port took about 70 ps of a 110 ps lead at
``u_meas_2`` (the record of run c1). Each macro whose inputs have less than
30 ps of hold slack at either corner, on placement estimates before hold
repair, therefore gets the lead that brings them there, counting 1.6 ps of lead
at SS for each picosecond at FF, up to 160 ps and within its input setup slack.

Repair margins
--------------

The repairs before detailed routing see estimated wires, and the routed block
must meet timing without a large ECO, since every ECO round that changes cells
routes the whole block again. Run m14's global-route database against its
routed database (SS for setup, FF for hold, the functional mode) sets the
margins:

.. list-table::
   :header-rows: 1

   * - Check
     - Global route to routed, run m14
     - Margin before routing
     - Margin in the ECO rounds
   * - Setup
     - endpoints within 30 ps of failing lost up to 21.3 ps (99% less than
       19.8 ps); the 13 that failed once routed had lost 19.3 to 21.3 ps
     - 20 ps, after the tree and at global route
     - 20 ps, where setup fails
   * - Hold
     - endpoints within 30 ps of failing lost less than 8.9 ps (99%)
     - 15 ps
     - 5 ps, where hold fails
   * - Removal in ``shift``
     - -67.2 ps at global route, -55.3 ps routed
     - 15 ps, at the tree stage in both modes
     - 5 ps, where removal fails
   * - Slew
     - the 54 pins over the limit once routed grew by 12 to 48% (median 22%)
     - 25%, at global route
     - 25%, where a limit fails

The tree stage and global route time only the functional mode, in which the
resets have no hold check, so the tree stage's removal repair opens both modes
as the ECO rounds do. The ECO rounds' setup margin covers the nets that they
change, estimated until routed (run k6 lost 12 ps that way), and the spread of
routing the whole block again. Their slew margin is the 25% kept at global
route for the same reason: with 10%, the kit ECO's first round on run m15 left
two pins 10.7 and 18.5 ps over the limit once the block was routed again.
The rounds' setup repair makes no pin swaps: on run m16's routed database
they took it from +8.5 ps to a kept state of -17.3 ps on its own estimates,
where without them it ended at +5.7 ps. Threshold-voltage twins, which keep every wire,
can mend setup and hold first (``AOA_ECO_TWINS=1``, 5 ps to spare), so that a
round changes no routing when they mend every miss. They are off by default,
since on run m15 the repair after them stopped in a segmentation fault.

An ECO round that routes the whole block again runs detailed routing up to
iteration 30, where the flow's own routing stops after iteration 6 for its run
time; the router stops as soon as no violation is left. On run m15 the final
stage's routing ended iteration 6 with the same 6 spacing violations against the
supply grid as after iteration 5, where the flow's own routing of the block had
reached none at iteration 4. Repairing them with every other wire kept did not
serve: the router then visits every tile again and stopped on a pin without
access (the record of run m15).

Each stage's arrivals are compared by the project's own clock report: the tree
stage writes the arrival at every register clock pin on its estimates, and
global routing writes them again on its own parasitics. In run m5 global routing
moved the registers by a median of 18.8 ps, a shift common to the whole tree, and
no register by more than 21.1 ps from that median (47 of 24,184 beyond 20 ps),
against 127 ps in run m4.
The scan chains are stitched by location after global placement, before the tree
exists. Once it stands, each chain keeps its flops and is reordered so that flops
on one clock leaf follow each other (leaves in a serpentine over their centres,
nearest flop first inside a leaf), since a link between two leaves is a short
path across the skew and the derates. In run m3 the links between leaves fell
from about 1,300 to about 250 a chain.


Verification
============

The testbench ``aoa_tb`` drives the estimate stream, the ring and the report stream
and checks the records that leave the block against those that the reference model
expects. Its runs are workload, repetitions, special, threshold, framing,
backpressure, short_solves, midsolve, core_reset, ring_reset and both_resets. The
solver's loop assertion and the Gram-Schmidt unit's checks are on in all of them.
The report monitor fails a packet whose records do not follow each other on
consecutive cycles while ``rpt_tready`` is high. In workload, repetitions and
short_solves, ``est_ready`` may be low inside an occasion for at most 10 cycles:
one packet of eight records ahead of a power packet, the report unit's idle
cycle and the ``est_ready`` register. short_solves stops every problem at its
first check (path limit 1, THRESHOLD all ones), so the squint stage sends pair
packets as fast as it can while a second occasion arrives back to back.
In special, UE 0 is zero but for subband 16, which holds three stored atoms, so
the lower band of pair 0 stops at its first pick while the upper band finds three
paths and stops at its fourth sweep. midsolve ends with 64 READ_ADDR writes in
consecutive ring slots. The node takes an answer at most every other ring cycle,
so the answer FIFO fills while its pointers go round, and the run fails unless
some writes get BUSY, only the newest acknowledged read is shown, and a later
core read is answered.

The last mutation run of the default draw caught 30 of 30 mutants in the all
draw and 19 of 20 in the control draw, with 99.4% line coverage and 97.7% branch
coverage. A second draw (``--seed 2``) caught 26 of 30 and 19 of 20. Four of its
survivors change no port in zero-delay simulation as far as the RTL was read,
which is not a proof: an invalid path's metric cleared to another value, the
squint select gate clocked on the falling edge, the lanes' clock enable one tick
early (the accumulator restarts on the first real product), and the correlator's
busy term, which the solver never meets. The fifth makes one slot of the answer
FIFO take every write, which changes READ_DATA only before the newest answer has
arrived, where the interface leaves it undefined. The default draw's survivor and
a mutant that the workload run catches are these.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Mutant and outcome
   * - ``aoa_squint``
     - The case match of ``if (take)`` is inverted. It survives. No port
       behaviour changes, because the path counter is already 0 in every
       reachable idle state, so no test can catch it. The equivalence prover did
       not finish, so sign-off keeps it as a survivor.
   * - ``aoa_gram_schmidt``
     - The back-substitution stalls one cycle after each term. That changes only
       the pair length, from 6,045 to 6,046 cycles at 6 lanes. It survived the
       earlier run, and the workload run now catches it by checking every pair
       of its first occasion against the exact schedule (section Throughput).

The framing run sends an early ``est_first`` on a beat that also carries
``est_last`` and checks both error records (the interface, section Framing errors).
The bench holds ``scan_en`` and ``test_mode`` at 0, so scan and ``test_mode`` are
not exercised by it. The scan chains are shifted in a gate-level simulation of
their own (section Sign-off). The whole bench took 36.8 s of simulation in the
last run, against its 40 s budget, and up to 46 s on a loaded machine.


Sign-off
========

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` with the
locked limits file. The limits hold the specification's ceiling of 270,000 cells,
which the design meets (section Risks), the SS, TT and FF corners, the clock
and port budgets by mode, a longest ``set_max_delay`` of 1.0 ns, M7 as the top
signal layer and M9 for supplies, the 2.5% drop, the macros' 2.0 mW and the
throughput goals. The command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in both modes at the
slow and fast corners with extracted parasitics, port budgets and skew at the port
registers, slew, capacitance and fanout, placement, routing, the power grid, static
IR drop, DRC and LVS. The project's own scripts add a scan shift simulation through
every chain, a short four-state simulation in which no control output is unknown
after reset, and the targets that the command does not measure, such as the SLVT
share and the M7 reserve. Flat timing across levels does not apply, since there
is one level.

The scan shift simulation runs the netlist written from the database in Icarus
with the kit's cell models, both clocks at the 10 ns shift period, and compares
what leaves each chain with what was shifted in, allowing for the inversion at
every link. Each flop model is given 10 ps of clock-to-output delay, so the
simulation checks the chains' order and connections, and hold is left to timing
analysis.

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` and the flow through
global placement, with ``signoff run --early`` on the placed database, a check of
the placed design against the floorplan and scan targets, and that check's own
test on a spoiled copy of the database. From an empty build folder,
``make signoff`` builds the frozen block and its final stage, the kit-update ECO
(``eco/`` and ``flow/kit.mk``), both sign-off runs with the project's own checks,
and the views of both databases. Run m15 was the first such run, started at
commit ``3ea9b18`` and resumed through its stamps. The bench's figures are
defined in section Throughput.


RTL freeze
==========

The RTL is frozen at commit ``1fd1ab6``: the RTL files that ``design.json`` lists,
as they stand there, with the outline of section Outline derived from their
synthesis in run m3 (135,656 cells, 36,589.8 um^2 with the macros, in the
synthesis report). The flow sizes the outline from the synthesized area while
``AOA_CELL_AREA`` is empty, which for the frozen RTL gives the frozen outline; a
later RTL change sets ``AOA_CELL_AREA`` to 19,390.5 so that the outline stays. A
later RTL change needs a reason from a report, a review or a failing test, and
names it in its commit.

Three changes followed the freeze. The select registers were copied in the
correlator (commit ``0a17df3``), with the select-register report of run m4 as
the reason. Later, the correlator lanes' carry-save registers kept only the bits
that carry information, with sign-off's ``rtl`` report of 84 registers that never
change as the reason: sum bits 31:25 are always 1 and carry bits 31:26 and 1:0
always 0, from the offset constant in the last Booth row. ``make lane-proof``
proves on the lane as frozen (kept beside the proof) that those bits are
constant, and that the new lane equals it from the first lane clock on. Its
synthesis keeps every register and clock gate by name but maps the logic into
135,650 cells where the frozen RTL gave 134,850, so the frozen block is rebuilt
from it (run m15) inside the frozen outline.
The third change is the squint stage's store step (section Squint stage and
reports), with the bench's failing short_solves run as the reason: with every
problem stopped at its first check and a second occasion sent back to back,
each pair packet held the report stream for about 250 cycles, and
``est_ready`` fell for 218 cycles in every symbol. Synthesis of the changed RTL
gives 134,745 cells, and the frozen block is rebuilt from it (run m16) inside
the frozen outline.

The frozen outline's die width and height (332.59 x 220.32 um) are goals of the
sign-off configuration, each within 0.1 um.


Late kit update
===============

The foundry's late release lands after sign-off. It bans SLVT flip-flops, latches
and clock gates (a clock gate holds a latch), and every AOI or OAI gate with a leg
of three or more inputs below x1 drive. It also raises wire capacitance per unit
length by 8% on M1 to M7, with resistance unchanged. A script makes a run-time copy
of the kit with the don't-use list, taken from the Liberty by pattern in every Vt,
and with the capacitance scaled for routing and extraction.

In ASAP7 every AOI and OAI with a three-input leg (``AOI31``, ``AOI322``,
``OAI333`` and the like) exists only below x1. The frozen design keeps the
platform's ban on cells below x1, so it should hold none of them, and the script
still reports the count. A banned cell with a legal twin is swapped one for one. A
banned cell with none is replaced by the smallest legal cell or pair of the same
function, and the extra cells count against the ECO's allowance.

The script (``make kit-update``) finds 93 banned cells in the Liberty the flow
reads: 17 SLVT flip-flops, 6 SLVT latches (the lockup latches among them), 10 SLVT
clock gates and 60 AOI or OAI gates, 20 in each Vt. It scales the coupling and
fringe capacitance of M1 to M7 in the extraction rules and the layer capacitance
that the flow's wire estimates use, by 1.08. The technology LEF carries no
capacitance, so it needs no copy. ``make kit-check`` holds the copy to the
installed kit: every scaled value exactly 1.08 times its original, M8, M9 and
every resistance unchanged, and the list equal to the ban as the Liberty gives it.
The frozen flow bars every cell below x1 and the SLVT sequential cells. Run m4,
built before the SLVT sequential cells were barred, held 207 SLVT scan flops, and
run m14, the frozen database of release 1.0, still held 332. The setup repair
after detailed placement ran without the don't-use list and swapped 91 scan flops
to SLVT. Once one SLVT flop is in the design, the resizer's list of Vt twins for
its LVT twin keeps the SLVT cell as well, so the repairs after the tree and at
global route, where the list is applied, swapped 140 and 102 more. The list is now
applied before every repair, and the final check fails on any SLVT flip-flop,
latch or clock gate. The kit ECO swaps those that a database holds.

The ECO reads the frozen routed database, swaps the banned cells, repairs timing for
the higher capacitance and reroutes, leaving outline, macros, pins and power grid
untouched. Beyond the one-for-one swaps, at most 5% of the standard-cell instances
may be added, resized or moved. The frozen design's RTL and scripts stay as they
are, so that make still rebuilds its database, and any RTL or test change for the
ECO is a patch that make applies to a copy. The ECO has its own sign-off
configuration, which includes the same locked limits and adds a table of the frozen
figures and its own goals. The ECO database must sign off on the updated kit.


Risks
=====

- The correlator is where the design is tightest. Each solver's three lanes draw
  from four dictionary macros, each dictionary read and its lane select must land
  in one cycle after the macro's 0.240 ns, and the buses cross a block whose M7 has
  lost a third to the top.
- At 6 lanes the third throughput goal holds only while the loops stay on average
  about 11 cycles under the 192-cycle bound. The pipelined loops take 84, 110 and
  141 cycles, and the workload leaves 37,658 cycles against 57,856. A stage added
  to the Gram-Schmidt bank lengthens a loop by up to four cycles, once for every
  wait on the bank, and a stage added to the pick by one. The loop assertion and
  the workload's figures show the margin after every change.
- The first synthesis gave 134,841 cells at 6 lanes, against the first estimate
  of about 50,000. The lanes are not where the area is. Each Gram-Schmidt unit
  maps to about 30,000 cells, its eight 24x16 multipliers alone to about 11,000,
  and the ingress, buffer control, squint stage and report unit together to
  about 19,000 (the lane trial record at the first synthesis). The planned size
  was corrected to that synthesis, with a ceiling of 270,000 cells, and the
  pipelined RTL gives 135,656 cells (run m2).
- Scan flops and hold at the macro inputs will add about 2,000 to 4,000 buffers
  after synthesis, more if the early macro clock cannot be had at every macro.
- The ECO's repair for the 8% capacitance shares the 5% allowance, so the frozen
  design should close with setup slack to spare rather than at zero.
- Every macro figure rests on typical-only views, and the IR figures rest on an
  assumed 40 mW of standard-cell power until the workload has been run on the routed
  netlist. The 40 mW was taken for the planned cell count.
