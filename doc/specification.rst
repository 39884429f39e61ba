=============================
Templemore-CTE specification
=============================

Templemore-CTE integrates the two-zone thermodynamics of sixteen engine
cylinders for the engine hardware-in-the-loop simulator ASIC. On every crank
step it gives each cylinder eight sub-steps of a mass and energy balance for
its unburned and burned zones, and it reports the pressure, the mean gas
temperature and the indicated torque of each cylinder. The block is one flat
hardened partition in IHP SG13G2. It runs at 117.5 MHz, contains ten
single-port SRAMs, and is built in two revisions from one RTL tree, ``base``
with one Wiebe function and ``diesel`` with two.

The ports, registers and word formats are given in Templemore-CTE interface.
The Python model in ``model/`` implements the arithmetic below bit for bit and
is the reference for the testbench.


Operation
=========

Terms
-----

Crank step
   One 0.1-degree step of engine angle. The engine angle *E* runs from 0 to
   7199 over the 720-degree cycle. Each crank word accepted on ``crank_``
   starts one step, and step *k* of a run has
   *E*\ :sub:`k` = (``START_ANGLE`` + *k*) mod 7200.

Sub-step
   One eighth of a crank step. Each cylinder is integrated in eight sub-steps
   *j* = 0 to 7 per crank step, in order.

Slot
   Two ``clk`` cycles in which a lane processes one sub-step of one cylinder,
   the unburned zone in the first cycle and the burned zone in the second.

Lane
   Eight cylinders that share five units and five SRAMs. Cylinder *n* is
   in lane *n* >> 3 at local index *n* & 7, so lane 0 holds cylinders 0 to 7
   and lane 1 holds cylinders 8 to 15.

A crank step takes 8 sub-steps x 8 cylinders x 2 cycles = 128 cycles, with
both lanes working in lockstep. At 15,000 rpm a 0.1-degree step lasts
1.111 us, which is 130.56 cycles of ``clk``, so the block keeps up with the
engine model up to that speed.

Cylinder angles
---------------

Each cylinder sees the engine angle through its firing offset. Its local
angle is *phi* = (*E* - ``OFFSET``) mod 7200, where *phi* = 0 is the firing
top dead centre. The cylinder is active from intake valve closing to exhaust
valve opening::

    d      = (phi - IVC) mod 7200
    len    = (EVO - IVC) mod 7200
    active = (d < len)

While a cylinder is inactive its zone temperatures are reloaded from the
start-of-cycle words of the state memories and its pressure from
``START_PRESSURE``, so each engine cycle begins at ``IVC`` from the same
state. The cylinder geometry repeats every 3600 steps (one revolution) and is
symmetric about *phi* = 0.

Running
-------

You load the five tables of each lane through the register port while the
block is halted, then the constants and the per-cylinder parameters, and then
set ``CONTROL.RUN``. Each cylinder starts from the pressure that you write
to its ``PRESSURE`` register,
with zero per-step values and cleared burn state, and with the step counter at
zero and the angle at ``START_ANGLE``. From then on each crank word starts
one step, which delivers sixteen results. Combustion events arm a
cylinder for a burn that starts at its start-of-combustion angle.
Clearing ``RUN`` lets the step in progress finish and then halts the
sequencer.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Step sequencer
     - ``cte_sequencer``
     - Accepts crank words and combustion events, keeps the event state of
       all sixteen cylinders, issues slots to both lanes, and holds issue
       when the result FIFO lacks credit.
   * - Lane (two)
     - ``cte_lane``
     - Eight cylinders, the five units below and five SRAMs.
   * - Geometry unit
     - ``cte_geometry``
     - Reciprocal volume and volume change of each cylinder sub-step,
       interpolated from the half-revolution table one slot ahead.
   * - Burn-rate unit
     - ``cte_burn_rate``
     - Wiebe burn state and the per-step burn and mass values, once per
       crank step and cylinder, in the log domain. Holds the lane's
       per-cylinder parameters.
   * - Wall-heat unit
     - ``cte_wall_heat``
     - Woschni coefficient and the gas constant over pressure once per
       crank step and cylinder, in the log domain, and the zone wall-heat
       term on each sub-step.
   * - Log/exp engine
     - ``cte_log_exp``
     - Base-2 logarithm and exponential from the log/exp table, shared by
       the burn-rate and wall-heat units of the lane.
   * - Property unit
     - ``cte_property``
     - Reciprocal specific heat of each zone, interpolated from the
       property map by temperature and zone.
   * - Integrator
     - ``cte_integrator``
     - Zone temperatures, cylinder pressure and torque, write-back of the
       zone state and the cylinder result.
   * - Result FIFO
     - ``cte_result``
     - Sixteen 64-bit entries that merge both lanes onto ``result_``.
   * - Register port
     - ``cte_host_port``, ``cte_regfile``
     - Request and acknowledge across the clock domains (``host_clk`` side
       and ``clk`` side), control, status, constants, parameters and
       table access.
   * - Wrappers
     - ``cte_sram_64x64``, ``cte_sram_256x64``, ``cte_sram_512x64``,
       ``cte_clock_gate``, ``cte_sync``, ``cte_reset_sync``
     - Kit macros and cells, one module each.


Arithmetic
==========

All values are integers with a fixed binary point. In the equations below
``>>`` is an arithmetic shift right, which rounds toward minus infinity, and
``<<`` a shift left. Products and sums are exact until a shift or a clamp is
applied. ``usat(x, w)`` clamps *x* to [0, 2^w - 1] and ``ssat(x, w)`` clamps
it to [-2^(w-1), 2^(w-1) - 1]. A format Qm.n is unsigned with *m* integer and
*n* fraction bits, and sQm.n is two's complement with a sign bit in addition.

Quantities
----------

.. list-table::
   :header-rows: 1
   :widths: 14 38 18 14 16

   * - Name
     - Meaning
     - Format
     - Unit
     - LSB
   * - *p*
     - cylinder pressure (also ``START_PRESSURE``)
     - Q10.22
     - bar
     - 2^-22
   * - *dp_prev*
     - pressure increment of the previous sub-step
     - sQ1.22
     - bar
     - 2^-22
   * - *Tu*, *Tb*
     - unburned and burned zone temperature (state word)
     - Q13.19
     - K
     - 2^-19
   * - top(*T*), *Tm*, *Tw*
     - temperature T >> 8, mass-weighted mean temperature,
       ``WALL_TEMPERATURE``
     - Q13.11
     - K
     - 2^-11
   * - *dTw*
     - zone temperature above the wall, (top(T) - Tw) >> 1
     - sQ13.10
     - K
     - 2^-10
   * - *dT32*
     - zone temperature step added to the state word
     - signed
     - K
     - 2^-19
   * - *dTp*
     - zone temperature step used for the pressure
     - signed, 24 bits
     - K
     - 2^-17
   * - *mix*
     - burned-zone temperature change by the mass entering it
     - signed
     - K
     - 2^-19
   * - *invV18*
     - reciprocal cylinder volume
     - unsigned, 18 bits
     - 1/cm3
     - 2^-23
   * - *dV18*
     - volume change over the sub-step
     - signed, 18 bits
     - cm3
     - 2^-21
   * - *icp*
     - reciprocal specific heat at constant pressure
     - Q1.17
     - g K/J
     - 2^-17
   * - *s*, *a1*, *a2*, *fqL*
     - zone energy per gram over the sub-step, its pressure, wall-heat and
       combustion terms
     - sQ6.17
     - J/g
     - 2^-17
   * - *Rdl*
     - gas constant times the relative pressure change, R dp/p
     - signed, 18 bits
     - J/(g K)
     - 2^-25
   * - *S*
     - pressure work sum of both zones less p dV
     - signed, 24 bits
     - bar cm3
     - 2^-13
   * - *tq*
     - torque accumulator, sum of p dV over the step
     - signed
     - bar cm3
     - 2^-14
   * - *u*, *u2*
     - Wiebe progress (burn time over burn duration) of the main and the
       second function
     - Q2.22
     - 1
     - 2^-22
   * - ``WIEBE_RATE``, ``WIEBE_RATE2``
     - increment of *u* or *u2* per crank step
     - unsigned, 18 bits
     - 1/step
     - 2^-22
   * - *xb*, *mb*
     - mass fraction burned, burned-zone mass fraction with the kernel
     - Q1.23
     - 1
     - 2^-23
   * - *x1*, *x2*
     - mass fraction burned by the main and by the second function alone
       (``diesel``)
     - Q1.23
     - 1
     - 2^-23
   * - *xp*
     - share of the charge burned by the second function (``diesel``)
     - Q1.17
     - 1
     - 2^-17
   * - ``WIEBE_SHARE2``
     - share of the charge that the second function burns when complete
     - Q0.12
     - 1
     - 2^-12
   * - *x17*, *k17*
     - unburned and burned zone mass fraction
     - Q1.17
     - 1
     - 2^-17
   * - *f*
     - mass entering the burned zone per sub-step over the burned mass
     - Q0.18
     - 1
     - 2^-18
   * - *mRu*, *mRb*, ``GAS_MASS``
     - zone mass times gas constant, trapped mass times gas constant
     - Q2.16
     - bar cm3/K
     - 2^-16
   * - *dmR*
     - zone mass times gas constant that moves in one step
     - Q2.16
     - bar cm3/K
     - 2^-16
   * - *wbs*, *wbe*
     - burned share of the cylinder mass at the start and end of a step
     - Q0.16
     - 1
     - 2^-16
   * - ``KERNEL``, ``MASS_SCALE``
     - kernel mass over trapped mass (kappa), 1 / (1 + kappa)
     - Q0.16
     - 1
     - 2^-16
   * - *hAm*
     - wall-heat coefficient times area over mass, per sub-step
     - unsigned, 18 bits
     - J/(g K)
     - 2^-28
   * - *rRp*
     - gas constant over pressure, R/p
     - Q0.18
     - J/(g K bar)
     - 2^-18
   * - *L*, *W*, ``WOSCHNI_CONSTANT`` (*cw*), ``GAS_CONSTANT_LOG`` (*lR*)
     - base-2 logarithms
     - sQ6.17
     - log2
     - 2^-17
   * - ``WIEBE_LOG_A``, ``WIEBE_LOG_A2``
     - log2 of the Wiebe efficiency parameter *a*
     - sQ3.12
     - log2
     - 2^-12
   * - ``WIEBE_M1``, ``WIEBE_M1_2``
     - Wiebe shape parameter plus one, *m* + 1
     - Q3.9
     - 1
     - 2^-9
   * - *heat*, *qL_burn*
     - heat released per gram of charge, from the event word
     - unsigned, 12 bits
     - J/g
     - 1

The loop equations are the usual two-zone energy balance. Each zone's
temperature step is dT = (R T dp/p - hA (T - Tw)/m + q)/cp, where dp is the
pressure increment of the previous sub-step and q is the combustion heat,
which goes to the burned zone only. The mass entering the burned zone brings
the unburned temperature with it. The pressure step follows from the gas law
as dp = (mRu dTu + mRb dTb - p dV)/V.

Log2 and exp2 engine
--------------------

Each lane has one log/exp engine on its log/exp table. ``log_base[i]`` and
``log_slope[i]`` are rows 0 to 127 of the table, and ``exp_base[i]`` and
``exp_slope[i]`` are rows 128 + *i*. ``log2(x, xf)`` takes an unsigned *x* of
up to 32 bits with *xf* fraction bits and returns log2 of its value in
sQ6.17::

    log2(x, xf):
        if x = 0: return -2^23
        e   = position of the leading one of x (0 to 31)
        n   = (x << (31 - e)) mod 2^32
        idx = (n >> 24) mod 128
        fr  = (n >> 8) mod 2^16
        m   = log_base[idx] + ((log_slope[idx] * fr) >> 16)     (Q0.24)
        return ssat(((e - xf) << 17) + (m >> 7), 24)

``exp2(y, of, w)`` takes *y* in sQ6.17 and returns 2^y as an unsigned *w*-bit
integer with an LSB of 2^-of::

    exp2(y, of, w):
        ip  = y >> 17
        fr  = y mod 2^17
        idx = fr >> 10
        f10 = fr mod 1024
        m   = exp_base[idx] + ((exp_slope[idx] * f10) >> 10)    (Q1.23)
        sh  = ip + of - 23
        if sh >= 0:       v = m << sh
        else if -sh > 30: v = 0
        else:             v = m >> -sh
        return usat(v, w)

The engine takes one request per cycle, the burn-rate unit's ahead of the
wall-heat unit's. It registers the request, forms the table address in the
next cycle, and returns the result seven cycles after the request. The
wall-heat unit writes it back a cycle later and the burn-rate unit, which
saturates its products in a stage of their own, two cycles later. Both units
issue their operations in rounds of one request per cylinder and leave one
cycle (wall heat) or two (burn rate) without a request after each round, so
a cylinder's next operation always finds the operand written by its
previous one. The burn-rate unit's seventh round uses only its product and
no request. Every per-step value of a step must be written before the next
step starts, because both units begin their rounds afresh at each step
start. In ``base`` the last value of a lane is written 108 cycles after the
step starts, and in ``diesel`` 122 cycles after it (see Diesel revision,
Schedule).

Per-step path
-------------

Values that change once per crank step are computed a step ahead, outside the
state loop. During step *k* each lane computes, for each of its cylinders,
the per-step values P(k+1) that the cylinder's sub-steps use in step *k* + 1.
A cylinder's computation runs in a 16-cycle window of the step and
takes eleven reads of the log/exp table (fourteen in ``diesel``). The
masses and the reciprocals
of the burned mass and of the pressure come from this path, in the log
domain, so the loop itself holds no division.

The inputs are taken at the cylinder's sub-step 0 of step *k*, before that
sub-step's update: the state words *Tu0* and *Tb0* as read and the pressure
*p0k* from the pressure flops. *rpm* is ``crank_data[15:0]`` of step *k*, and
*phi_n* is the cylinder's local angle in step *k* + 1. Step *k* + 1 therefore
depends only on crank words up to *k* and on events applied up to the start
of step *k*, however the words are spaced. The burn state
(*burning*, *u*, *xb_cur*, *qL_burn*) is kept per cylinder and cleared when a
run starts. The event state (*armed*, *soc*, *heat*) is set by combustion
events (see Templemore-CTE interface, Combustion events) and cleared by the
core reset only. The flag *ignited* is set when a burn is started for step
*k* + 1 and cleared when step *k* + 1 starts, and a run start reads it (see
State loop). The steps below are carried out in this order::

    Tm0 = tmean(Tu0, Tb0, wbs of P(k))

    if phi_n = IVC:
        burning = 0;  u = 0;  xb_cur = 0
    if armed and not burning and phi_n = soc and active(phi_n):
        burning = 1;  armed = 0;  ignited = 1;  u = 0;  qL_burn = heat
    if burning:
        u = min(u + WIEBE_RATE, 2^24 - 1)
        xb_next = wiebe(u)
    else:
        xb_next = xb_cur

    dxb = max(xb_next - xb_cur, 0)
    mb  = xb_cur + (KERNEL << 7)
    mh  = mb + (dxb >> 1)
    if dxb = 0: f = 0
    else:       f = exp2(ssat(log2(dxb, 23) - log2(mh, 23) - (3 << 17), 24),
                         18, 18)
    fqL = ssat((f * qL_burn) >> 1, 24)

    x17 = (2^23 - xb_cur) >> 6
    k17 = mb >> 6
    d17 = dxb >> 6
    e17 = (xb_next + (KERNEL << 7)) >> 6
    mRu = usat((GAS_MASS * x17) >> 17, 18)
    mRb = usat((GAS_MASS * k17) >> 17, 18)
    dmR = usat((GAS_MASS * d17) >> 17, 18)
    wbs = usat((k17 * MASS_SCALE) >> 17, 16)
    wbe = usat((e17 * MASS_SCALE) >> 17, 16)

    Lp  = log2(p0k, 22)
    LT  = log2(Tm0, 11)
    Ln  = log2(rpm, 0)
    W   = ssat(cw + ((205 * Lp) >> 8) + ((-136 * LT) >> 8)
                  + ((-51 * Ln) >> 8), 24)
    hAm = exp2(W, 28, 18)
    rRp = exp2(ssat(lR - Lp, 24), 18, 18)

    xb_cur = xb_next
    P(k+1) = {f, fqL, mRu, mRb, dmR, wbs, wbe, hAm, rRp}

The Wiebe function is evaluated in base 2 as xb = 1 - 2^(-a u^(m+1)), with
the factor ln 2 taken into ``WIEBE_LOG_A``::

    wiebe(u):
        if u = 0: return 0
        Lu = log2(u, 22)
        t  = ssat(((WIEBE_M1 * Lu) >> 9) + (WIEBE_LOG_A << 5), 24)
        y  = exp2(t, 16, 24)
        z  = exp2(ssat(-(y << 1), 24), 23, 24)
        return max(2^23 - z, 0)

In ``diesel`` the cylinder has a second Wiebe function, and the lines above
from the ``IVC`` test to *xb_next* are replaced by those in Diesel revision,
Per-step path. Everything from *dxb* on is the same in both revisions.

The wall-heat coefficient follows the Woschni form p^0.8 T^-0.53 w^0.8 with
the gas speed proportional to the engine speed. Taken over a sub-step, whose
length goes as 1/rpm, this gives the exponents 205/256, -136/256 and -51/256
of pressure, mean temperature and speed. ``WOSCHNI_CONSTANT`` carries the
rest, including the wall area over the trapped mass.

The burned zone grows through the step from *mb* to *mb* + *dxb*, and the
unburned zone shrinks by as much. The loop moves both zone masses every
sub-step by *dmR*, to the middle of the sub-step. *f* is the mass that enters
the burned zone in one sub-step over the burned mass, taken at the middle of
the step (*mh*, and the term 3 << 17 divides by eight). Over the eight
sub-steps it adds up to 2r/(2 + r) for a step that grows the zone by a
ratio *r*, against the exact ln(1 + r): 0.08 % low at r = 0.1 and 3.8 % low
at r = 1, which only the first steps of a burn from a small kernel reach.
*wbs* and *wbe* weigh the zones by mass at the start and at the end of the
step.

The first step of a run needs per-step values from a step before it. The
sequencer therefore runs one priming step when the first crank word of a run
arrives. It has the angle *E0* - 1 and the speed of the first crank word, it
applies a waiting event as a step start does, and its slots read the state
words and compute P(0) from P(-1) = 0, but it writes no state word, pressure
or *dp_prev* and gives no result. The first step then follows with the same
crank word. A priming step takes the 128 cycles of a step.

State loop
----------

Sub-step *j* of step *k* updates cylinder *c* in both zones with P(k). The
geometry unit finds the cylinder's volume terms one slot ahead from its local
angle *phi* in step *k*. The half-revolution table is indexed in 1/80-degree
units and folded about bottom dead centre::

    phi8 = 8 * phi + j
    q    = phi8 mod 28800
    neg  = (q >= 14400)
    if neg: q = 28800 - q
    pos  = (q * 4660) >> 8
    if pos >> 9 > 511: row = 511;  fr9 = 511
    else:              row = pos >> 9;  fr9 = pos mod 512
    next = (row + 1) mod 512

    invV   = invV_base[row] + ((invV_slope[row] * fr9) >> 5)
                                                          (LSB 2^-29)
    invV18 = usat(invV >> 6, 18)
    wr     = dV_word[row] >> 6
    wn     = dV_word[next] >> 6                           (LSB 2^-21)
    dV     = wr + (((wn - wr) * fr9) >> 9)
    if neg: dV = -dV
    dV18   = ssat(dV, 18)

The geometry word has no free bits, so the geometry unit reads the table
twice for each slot, row *next* in the unburned cycle and the slot's row in
the burned cycle. The row after 511 is row 0. The volume derivative is zero at
0 and at 180 degrees, so the ``dV_word`` of row 0 also serves as the end
point of row 511 and must be zero. One 19 by 10 product in carry-save form
serves both interpolations on alternate cycles: *invV* from the row's word,
and *dV* one cycle later, counted back from the next row as
wn * 512 + (wn - wr) * (fr9 - 512), which equals wr * 512 + (wn - wr) * fr9.
The add follows in the next cycle. *dV18* reaches the integrator in the
cycle of its *b3* product.

An active cylinder reads its live words (*w* = 0) from both state memories,
and an inactive one reads its start-of-cycle words (*w* = 1). The property
unit returns the reciprocal specific heat of zone *z* (0 unburned,
1 burned)::

    property(z, T):
        if T >= 2^31: row = 255;  fr12 = 4095
        else:         row = (T >> 23) mod 256;  fr12 = (T >> 11) mod 4096
        i = 256 * z + row
        return usat(icp_base[i] + ((icp_slope[i] * fr12) >> 12), 18)

For an active cylinder the integrator then computes, with top(T) = T >> 8::

    Rdl = ssat((dp_prev * rRp) >> 15, 18)

    for each zone z in (u, b):
        a1     = (top(Tz) * Rdl) >> 19
        dTw    = (top(Tz) - Tw) >> 1
        a2     = (hAm * dTw) >> 21
        s      = ssat(a1 - a2 + (fqL if z = b, else 0), 24)
        prod   = property(z, Tz) * s                      (LSB 2^-34)
        dT32z  = prod >> 15
        dTpz   = ssat(prod >> 17, 24)

    mix = (f * ((top(Tu) - top(Tb)) >> 1)) >> 9
    Tu' = usat(Tu + dT32u, 32)
    Tb' = usat(Tb + dT32b + mix, 32)

    mRuj = usat(mRu - (((2 * j + 1) * dmR) >> 4), 18)
    mRbj = usat(mRb + (((2 * j + 1) * dmR) >> 4), 18)
    b1 = mRuj * dTpu                                      (LSB 2^-33)
    b2 = mRbj * dTpb                                      (LSB 2^-33)
    b3 = (p >> 8) * dV18                                  (LSB 2^-35)
    S  = ssat((b1 + b2 - (b3 >> 2)) >> 20, 24)
    dprod   = invV18 * S                                  (LSB 2^-36)
    p'      = usat(p + (dprod >> 14), 32)
    dp_prev = ssat(dprod >> 14, 24)
    tq      = tq + (b3 >> 21)

The mixing term uses the unburned temperature read in the same sub-step. For
an inactive cylinder the temperatures of the start-of-cycle words are written
to the live words unchanged, *p'* is ``START_PRESSURE``, *dp_prev* is zero
and *tq* does not change. In both cases the write goes to the live word.

After sub-step 7 the integrator forms the cylinder's result from the values
just written and clears *tq* for the next step::

    pressure    = usat(p' >> 12, 20)                      (Q10.10 bar)
    Tm          = tmean(Tu', Tb', wbe)
    temperature = usat(Tm >> 8, 16)                       (Q13.3 K)
    torque      = ssat(tq, 24)                            (2^-14 bar cm3)

    tmean(Tu, Tb, w) =
        usat(top(Tu) + ((w * ((top(Tb) - top(Tu)) >> 1)) >> 15), 24)

When a run starts, each cylinder keeps *p* as written to its ``PRESSURE``
register and gets *dp_prev* = 0, *tq* = 0 and P = 0, and its burn state is
cleared. The priming step then computes P(0). Event state is not cleared by a
run start. A cylinder whose *ignited* is set had its burn started for a step
that never ran, because ``RUN`` was cleared before that step could start. The
run start sets *armed* again for such a cylinder and clears *ignited*, and
the event then starts its burn in the new run by the usual rule. This holds
for a burn that a priming step started for the first step as well.

The live words and the pressure of a cylinder inside its window must agree
with the gas law, *p V* = mRu *Tu* + mRb *Tb* with the masses at xb = 0, when
the run starts. The temperature step feeds back the previous sub-step's
pressure increment through *Rdl*, with a gain of about *R*/*cp* (0.25) on a
consistent state. A pressure far from the gas law raises that gain above one,
and the loop then diverges until *p* or *Rdl* saturates. The model's case
generator writes consistent pressures, except in the ``gaps`` case, which
starts off the gas law on purpose to drive the saturation paths.


State-loop rules
================

A cylinder's next sub-step is issued 16 cycles after its last one, so the
recurrence from a zone-state read through the property map, the wall heat and
the integrator back to the write has 16 cycles and cannot be pipelined away.
The loop is arranged to fit in that time by these rules:

* Each lane keeps the pressures of its eight cylinders in flops, not in a
  memory. A pressure is read as the unburned word arrives and written by
  edge 17 of the stage table, so the next sub-step's unburned word finds
  it.
* The pressure advances by an energy-based increment from both zones'
  temperature steps. It is not recomputed from the gas law after the new
  temperatures are known.
* A zone's temperature step uses the pressure increment of the previous
  sub-step (*dp_prev*, as R dp/p through *rRp*). This removes the pressure
  from the path between a state word and its write data.
* The loop has no divider and no iterative reciprocal. The reciprocal volume
  comes from the geometry table and the reciprocal specific heat from the
  property map. The zone masses follow the Wiebe function alone, so they and
  the division by the burned mass are computed in the per-step path.
* The burned zone is born at the start of combustion with a kernel mass, the
  per-cylinder ``KERNEL`` parameter, so the burned mass is never zero where
  the per-step path takes its logarithm.
* No path from a state word to its write data holds more than four products
  in series. Operands are at most 24 by 18 bits, and there are no
  multicycle paths.


Slot schedule
=============

Slots are issued on a free-running two-cycle phase. The even cycle is the
unburned phase. For each of the eight sub-steps each lane takes its eight
cylinders in turn, and each cylinder takes one slot, so the order is sub-step
major. Both lanes issue in the same cycles, lane 0 for cylinders 0 to 7 and
lane 1 for cylinders 8 to 15.

The unburned state memory is read on even edges and written on odd edges,
and the burned state memory the other way round. A crank step therefore
starts only on the unburned phase. A step that started one cycle off would
put its reads on the edges where the previous step still writes. At
15,000 rpm, for example, crank words arrive every 130.56 cycles, and a step
starting on an odd cycle would meet six writes per lane on the same single
port. A step that arrives at an arbitrary time waits at most one cycle for
the phase, and steps held back to back still take 128 cycles each.

A step starts when ``RUN`` is set, a crank word waits in the input register
and all 64 slots of the previous step have been issued. Consecutive steps
follow with no gap while ``crank_valid`` is held high and the result FIFO has
credit.

The result FIFO has sixteen entries and the sequencer holds sixteen credits.
Two credits are taken when the slot of a cylinder's eighth sub-step is
issued, one for each lane, and a credit returns when an entry leaves the FIFO
for the output register. If credits are short, issue is held for whole slots
and restarts on the unburned phase, so the FIFO can never overflow and no
result is lost. With the result sink always ready, the previous step's
results have drained long before the next eighth sub-step, and sixteen
credits are enough for full rate. Lane 1 delivers its result one cycle after
lane 0, which gives the port order 0, 8, 1, 9 and so on up to 7, 15.


State-loop stage table
======================

The stage table lists, edge by edge from the start of a sub-step, the
register stages of both zones from the state word to the write data, and
from both property words to the pressure flops. Edge 0 is the edge at which
the unburned state memory samples the cylinder's read address. The burned
zone runs one edge later than the unburned zone.

The loop closes well inside its budget of 16 edges. A product takes two
stages: radix-4 Booth partial products compressed to carry-save form, then
the carry-propagate add ("CSA" and "CPA" below). Interpolation bases are
added inside the compression, so they cost no stage of their own. The state
write is sampled at edge 11 (unburned) and 12 (burned), which keeps the
unburned memory's writes on odd edges and the burned memory's on even
edges, and saves four stages of 32-bit flops against writing at edge 15.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Edge
     - Unburned item
     - Burned item
     - Once per sub-step
   * - -1
     - read address in the wrapper's flops
     -
     - P(k) copied to the current bank at sub-step 0
   * - 0
     - read sampled by the memory
     - read address in the wrapper's flops
     - *Rdl* CSA (multiplier A)
   * - 1
     - word in flops
     - read sampled
     - *Rdl* CPA and clamp
   * - 2
     - *a1* CSA, *dTw*, property address in the wrapper
     - word in flops
     -
   * - 3
     - *a1* CPA, *a2* CSA, property read sampled
     - *a1* CSA, *dTw*, property address in the wrapper
     -
   * - 4
     - property word in flops, *a2* CPA
     - *a1* CPA, *a2* CSA, property read sampled
     -
   * - 5
     - ``icp`` interpolation CSA, *s*
     - property word in flops, *a2* CPA
     -
   * - 6
     - ``icp`` CPA
     - ``icp`` CSA, *s* with *fqL*
     -
   * - 7
     - ``icp`` x *s* CSA
     - ``icp`` CPA
     - mixing difference
   * - 8
     - ``icp`` x *s* CPA (*dT32*)
     - ``icp`` x *s* CSA
     - *mix* CSA (multiplier B)
   * - 9
     - *Tu'* ready, *b1* CSA
     - ``icp`` x *s* CPA
     - *mix* CPA, *b3* CSA (multiplier A)
   * - 10
     - write data in the wrapper's flops, *b1* CPA
     - *Tb'* ready, *b2* CSA
     - *b3* CPA
   * - 11
     - write sampled
     - write data in the wrapper's flops, *b2* CPA
     - *b1* - *b3*/4, torque, mean-temperature difference
   * - 12
     -
     - write sampled
     - *S*, mean-temperature CSA
   * - 13
     -
     -
     - *dprod* CSA (multiplier B), mean temperature
   * - 14
     -
     -
     - *dprod* CPA, *Tm0* to the wall-heat unit at sub-step 0
   * - 15
     -
     -
     - *p'* and *dp_prev* written, result word

From a state word to its write data the path holds two products in series
(interpolation of ``icp``, then ``icp`` x *s*), and from the burned property
word to the pressure flops four (interpolation, ``icp`` x *s*, *mRb* x
*dTpb*, *invV18* x *S*). The pressure is written at edge 15, and the next
sub-step's unburned word reaches its flops at edge 17, where its *Rdl*,
started at edge 16, is ready. The property address is sampled two edges
after the word, not one, because the word is captured with no logic before
its flop and the wrapper registers the address. The loop holds seven
multipliers, those used once per sub-step shared on opposite cycles (*Rdl*
with *b3*, *mix* with *dprod*), plus the two interpolations.

Every per-step value and pressure that a product takes is selected for its
cylinder into a register on the edge before the product's CSA, so no
cylinder select lies in the cycle of a product. A value written on that same
edge is forwarded to the register. This covers *rRp* at sub-step 0, the
previous sub-step's *dp_prev* and a register write of the pressure. The
zone masses of a sub-step (*mRuj*, *mRbj*) are formed from the bank and the
sub-step number over the two edges before their product.

Memories
========

Each lane contains five single-port SRAMs from the kit
(``RM_IHPSG13_1P_*_c2_bm_bist``, 784.48 um wide, pins on one long edge).

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 30 26

   * - Memory
     - Size
     - Height (um)
     - Contents
     - Accesses while running
   * - Unburned state
     - 64x64
     - 64.36
     - live and start-of-cycle word of each cylinder
     - one read and one write every two cycles
   * - Burned state
     - 64x64
     - 64.36
     - the same for the burned zone
     - one read and one write every two cycles
   * - Property map
     - 512x64
     - 191.34
     - two zones by 256 temperature rows
     - one read every cycle
   * - Geometry table
     - 512x64
     - 191.34
     - 512 points over half a revolution
     - one read every cycle, a row and the next row for each slot
   * - Log/exp table
     - 256x64
     - 118.78
     - 128 log2 and 128 exp2 segments
     - about eleven reads per cylinder per crank step, fourteen in
       ``diesel``

The state memories, the property map and the geometry table are fully used
while a step runs, so the register port reaches the tables only while the
sequencer is halted. You load the tables through the table window, and the
model generates their contents (``model/tables.py``). The wrappers tie the
BIST pins off, hold the bit-mask pins high and tie ``A_DLY`` high. Every
SRAM input is driven by a flop without reset, fed by logic that is idle in
reset, so that a reset asserted at any moment leaves the memory only
complete accesses at clock edges. Each read is captured in flops at the
macro's output pins with no logic in between.

At the slow corner the 512x64 read takes 6.4 to 6.6 ns of the 8.51 ns period,
and the 64x64 and 256x64 reads about 5.2 ns. The inputs need up to 1.06 ns
of hold at the slow corner and 0.41 ns at the fast one. The SRAM clock pins
get an early branch of the clock tree, which helps both the read paths and
the input hold.

Word layouts
------------

Unburned and burned state (64x64). The word index is 8 *c* + *w* for local
cylinder *c*. Word *w* = 0 is the live word and *w* = 1 the start-of-cycle
word. Words 2 to 7 are unused.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:32
     - Ignored on read. The integrator writes zero here in every live word.
   * - 31:0
     - zone temperature *T*, Q13.19 K

Property map (512x64). The word index is 256 *z* + *row* for zone *z*
(0 unburned, 1 burned), and *row* covers 16 K of temperature.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:46
     - ``icp_base``, reciprocal specific heat at the row, Q1.17 g K/J
   * - 45:30
     - ``icp_slope``, change of ``icp`` over the row, signed 16 bits,
       LSB 2^-17 g K/J
   * - 29:0
     - reserved, zero

Geometry table (512x64). The word index is the row, and the 512 rows cover
0 to 180 degrees of local angle from firing top dead centre.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:40
     - ``invV_base``, reciprocal volume at the row, unsigned 24 bits,
       LSB 2^-29 /cm3
   * - 39:24
     - ``invV_slope``, change of the reciprocal volume over the row,
       signed 16 bits, LSB 2^-25 /cm3
   * - 23:0
     - ``dV_word``, volume change per sub-step at the row, signed 24 bits,
       LSB 2^-27 cm3, interpolated toward the next row. Row 0 must hold
       zero, because it is also the end point of row 511.

Log/exp table (256x64). Rows 0 to 127 hold log2 segments and rows 128 to 255
exp2 segments. Bits 21:0 are zero in all rows.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Rows
     - Bits
     - Field
   * - *i* = 0 to 127
     - 63:40
     - ``log_base`` = round(log2(1 + i/128) * 2^24)
   * -
     - 39:22
     - ``log_slope`` = round((log2(1 + (i+1)/128) - log2(1 + i/128)) * 2^24)
   * - 128 + *i*
     - 63:40
     - ``exp_base`` = round(2^(i/128) * 2^23)
   * -
     - 39:22
     - ``exp_slope`` = round((2^((i+1)/128) - 2^(i/128)) * 2^23)


Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - 117.5 MHz (8.51 ns)
     - 25 MHz (40 ns)
     - everything except the host front end
   * - ``host_clk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - ``cte_host_port`` only

The two clocks are asynchronous. Setup uncertainty is 250 ps on ``clk`` and
600 ps on ``host_clk``, hold uncertainty 50 ps on both. Setup is met at the
slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and fast
corners.

The only crossing is the register port. It is a four-phase level handshake.
The host side captures the command in a holding register and raises a
request level, which is synchronized into the core domain. The core performs
the access, captures the read data in a holding register and raises an
acknowledge level, which is synchronized back. The command and read-data
buses are qualified by these levels and stay stable while they are sampled.
In the SDC the crossing paths are bounded by ``set_max_delay
-ignore_clock_latency`` at 8.5 ns with ``set_false_path -hold``, never by
clock groups, so their skew stays checked. These are the design's only
timing exceptions.

The inputs from the engine-cycle model and the outputs to the sensor-
synthesis block have a budget of 3.4 ns, and the register port, the scan
ports and the resets have 11 ns. Every output comes straight from a flop
next to its pin, and every input goes into a flop next to its pin with no
logic but that flop's load enable. ``result_ready`` drives the load enable
of the output stage directly, which leaves it 8.51 - 3.4 - 0.25 = 4.86 ns.

Resets
------

``rst_n`` resets the core domain and ``host_rst_n`` the host front end. Both
are asserted asynchronously and released through a two-flop synchronizer in
their domain. A reset of one domain alone leaves the other running.

* Core reset. ``crank_ready``, ``event_ready`` and ``result_valid`` are low.
  The sequencer halts and drops the slots in flight. The registers (``RUN``
  included), parameters, counters, event state and result FIFO return to
  their reset values, and the acknowledge level drops. A register request
  that is pending, or arrives, during the reset waits and is carried out
  once the reset ends.
* Host reset. ``reg_ack`` is low and the request level is dropped. An access
  that the core has already started is completed, and its acknowledge is
  ignored. After the reset, the front end accepts a new request only once
  its synchronizer has been clocked through and shows the acknowledge level
  low. The core keeps running.

SRAM contents survive both resets. Each window access carries its word
index, and the table select resets to none, so a request that is carried out
again after a reset cannot land in the wrong place.

A reset tree clears its flops at slightly different times, and a reset that
falls just before a clock edge can leave a state word half cleared at that
edge. Three rules keep such an edge from doing harm:

* Every SRAM input is driven by a flop without reset. The flops that feed
  memory addresses and write data have no reset either (the command and
  low-half holding registers, the slot pipeline's cylinder, zone and
  sub-step fields, the temperature pipeline). A memory enable or write
  enable is the AND of a valid bit that a reset clears with such fields, and
  the register port's memory requests are registered, one per memory, in
  flops that a reset clears. The multiplexers that choose a memory's
  address and write data, between the lane and the register port and
  between a read and a write of the lane, are steered by copies of the
  lane's enables and write selects. The units take these copies one cycle
  ahead in flops without reset, so their outputs do not change when a reset
  falls. A valid bit that a reset clears thus reaches the memory enable and
  write enable alone. A partly cleared reset can therefore only cancel an
  access, never move it to another memory or address.
* The register file steps an access with one flop per state, and idle has
  all of them clear, so a partly cleared state cannot start or finish an
  access. It holds the read data a cycle before it raises the acknowledge,
  so an acknowledge that a reset edge raises carries read data taken before
  that edge.
* The host side's command holding register has no reset and changes only
  when its own handshake accepts a command, and the core side ignores the
  request level for 16 cycles after its reset, longer than the host's
  three-cycle decision after an acknowledge. A reset of either side can
  therefore not change a bus while the other side samples it.

What you see at the ports in each case is given in Templemore-CTE
interface, Resets.

Scan and clock gating
---------------------

The design has full scan with eight chains, shifted at 25 MHz. Chains 0 to 6
hold the ``clk`` flops and chain 7 the ``host_clk`` flops. No chain mixes the
two clocks, so no lock-up latch is needed. The scan ports stand in the RTL
with ``scan_out`` tied low, and the flow stitches the chains. In
``test_mode`` the reset ports bypass the reset synchronizers, so shifting
cannot reset flops.

The clock gates are ``sg13g2_slgcp_1`` cells behind ``cte_clock_gate``, with
``scan_en`` on the test enable. They gate:

* each lane's pipeline when no slot is in flight in the lane
* the burn-rate and wall-heat units outside their per-step windows
* the parameter banks except on a write
* the result FIFO storage except on a push


Size
====

Unit areas are priced from the unit's products, its pipeline flops, its
parameter and state flops, and its other logic. The kit has no full-adder
cells, and each flop becomes a scan flop of about 64 um2, so a cell count
says little about area. A 24 by 18 product with its 84 stage flops is priced
at 24,000 um2 and 1,000 to 1,800 cells. Smaller products are priced in
proportion to their partial-product bits (a 16 by 12 product counts as 0.44).
The flop counts come from the widths in this specification.

.. note::

   All figures in this section are estimates from the prices above. The
   measured figures of the first synthesis (cells and area per unit,
   without the synthesis buffers) and of the first placement (density of
   each band and span, congestion map) are recorded in ``runs/`` and correct
   this table.

The first synthesis (run 001 in ``runs/``) counted 151,141 cells and
2.08 mm2 before the scan swap, 2.46 mm2 after it, against about 32,000 cells
planned. A lane holds 8,000 flops and seven Booth multipliers in its loop,
and the per-step values of each cylinder are held twice. The planned size is
therefore corrected to about 150,000 cells and 2.5 mm2 of cells, and the
outline follows from that size at 50 % utilization. Run 001 lists the levers
that would bring it down.

At RTL freeze (commit 0b5d428, run 005) the block counts 150,328 cells and
2.21 mm2 before the scan swap, and 2.66 mm2 at floorplan. The outline is
fixed at a core of 4,701.6 x 1,341.9 um (aspect 3.50) in a die of 4,721.76 x
1,364.58 um (6,443,219 um2).

.. list-table:: Planned size, corrected at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Source
   * - Synthesized cells, synthesis buffers excluded
     - about 150,000 (ceiling 300,000)
     - run 005: 150,328 cells
   * - Die area, both revisions
     - at most 6,443,300 um2
     - run 007: 4,721.76 x 1,364.58 um

Area by unit
------------

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 9 11 11 11 12

   * - Unit (per lane unless stated)
     - Products
     - Product area (um2)
     - Other flops
     - Flop area (um2)
     - Other logic (um2)
     - Total (um2)
     - Placed in
   * - Integrator
     - 8.89
     - 213,000
     - 1,440
     - 92,000
     - 30,000
     - 335,000
     - lane band
   * - Property unit
     - 0.44
     - 11,000
     - 60
     - 4,000
     - 2,000
     - 17,000
     - lane band
   * - Geometry unit
     - 0.40
     - 9,500
     - 100
     - 6,500
     - 5,500
     - 21,500
     - lane band
   * - Log/exp engine
     - 1.08
     - 26,000
     - 150
     - 10,000
     - 6,000
     - 42,000
     - open centre
   * - Burn-rate unit
     - 1.00
     - 24,000
     - 688
     - 44,000
     - 10,000
     - 78,000
     - open centre
   * - Wall-heat unit, per-step part
     - 0
     - 0
     - 548
     - 35,000
     - 5,000
     - 40,000
     - open centre
   * - Parameter bank
     - 0
     - 0
     - 1,080
     - 69,000
     - 10,000
     - 79,000
     - open centre
   * - Per-step values
     - 0
     - 0
     - 2,340
     - 150,000
     - 9,000
     - 159,000
     - open centre
   * - **Lane total**
     - **11.82**
     - **283,500**
     - **6,406**
     - **410,500**
     - **77,500**
     - **771,500**
     -
   * - Step sequencer (block)
     - 0
     - 0
     - 661
     - 42,000
     - 15,000
     - 57,000
     - north free span
   * - Register port (block)
     - 0
     - 0
     - 307
     - 20,000
     - 10,000
     - 30,000
     - open centre
   * - Result FIFO (block)
     - 0
     - 0
     - 1,024
     - 66,000
     - 14,500
     - 80,000
     - open centre
   * - Output registers (block)
     - 0
     - 0
     - 65
     - 4,000
     - 500
     - 5,000
     - south free span
   * - **Block total (two lanes)**
     - **23.64**
     - **567,000**
     - **14,869**
     - **952,000**
     - **195,000**
     - **1,714,000**
     -

The rows are built as follows:

* Integrator. Eight 24 by 18 class products in the loop (*Rdl*, *a1*, *a2*,
  ``icp`` times *s*, *b1* and *b2* on alternate cycles, *mix*, *b3* and
  *dprod*) and one 16 by 24 product for the mean temperature. Its flops are
  the pressure state of eight cylinders (*p* 32, *dp_prev* 24 and *tq*
  24 bits, 640 flops), the temperature word carried to its write (13 stages
  of 32 bits), slot control along the pipeline (136) and the per-step and
  geometry operands carried to their stages (248).
* Property unit. A 16 by 12 interpolation product.
* Geometry unit. One 19 by 9 product, shared by *invV* and *dV* on
  alternate cycles. The *dV* path adds 38 flops (the next row's step and
  the difference to it). The other logic includes the constant product by
  4660, the angle folding, the product's input multiplexers and the
  adders of the *dV* path.
* Log/exp engine. An 18 by 16 and an 18 by 10 interpolation product, the
  leading-one detector and the two shifters.
* Burn-rate unit. One 24 by 18 product, shared over the cylinder's window by
  the per-step products (``WIEBE_M1`` times *Lu*, *f* times *qL*, the two
  zone masses, the moved mass and both weights), and the burn state of eight
  cylinders (61 bits each) with 200 pipeline flops.
* Wall-heat unit. The sub-step-0 captures of eight cylinders (mean
  temperature and pressure, 56 bits each) and 100 pipeline flops. Its
  constant products are shift-and-add logic. Its per-sub-step product is
  counted with the integrator, beside which it is placed.
* Parameter bank. The nine parameters of eight cylinders at their stored
  widths (13 + 13 + 13 + 16 + 12 + 18 + 16 + 16 + 18 = 135 bits per
  cylinder).
* Per-step values. P(k) and P(k+1) of eight cylinders at 164 bits each
  (*f* 18, *fqL* 24, *mRu* 18, *mRb* 18, *dmR* 18, *wbs* 16, *wbe* 16,
  *hAm* 18, *rRp* 18),
  double-banked, and two register stages of 130 bits that carry the current
  cylinder's values east to the integrator.
* Step sequencer. The crank and event input registers (66), the event state
  of sixteen cylinders (27 bits each, *ignited* included), four 32-bit
  counters, the step angle and speed, and the slot, credit and run control.
* Register port. The host holding register and read data, the crossing
  levels, the core-side registers and constants (156 bits), the window's
  low-half holding register and the read-data holding register.
* Result FIFO. Sixteen entries of 64 bits with the read multiplexer.

At this estimate the block needs about 1.71 mm2 of standard cells and about
51,000 to 70,000 cells. The ceiling was 64,000 cells at the time, twice the
first estimate. It is now 300,000 cells, twice the size corrected at RTL
freeze.
Flops account for more than half the area, and the flops of the per-step
values and parameters alone for about 0.44 mm2.

Local density
-------------

The first sizing example of the floorplan is a core of 2,770 by 790 um,
which holds 0.6 mm2 of cells at 50% utilization. Utilization is the
standard-cell area of the base netlist at floorplan, after scan flops are
swapped in, over the core area less the 0.989 mm2 of the ten macros. The
table compares each region's estimated logic with its area in that outline,
and in an outline of the same aspect near 50% utilization (3,924 by
1,121 um).

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 14 13 13

   * - Region
     - Logic placed there
     - Estimate (um2)
     - Region at 2,770 x 790 (um2)
     - Density at 2,770 x 790
     - Density at 3,924 x 1,121
   * - North free span (417 x 191 um)
     - step sequencer
     - 57,000
     - 79,700
     - 72%
     - 19%
   * - Lane 0 band (1,569 x 139 um)
     - lane 0 integrator, property and geometry units
     - 373,500
     - 218,600
     - 171%
     - 78%
   * - Lane 1 band (1,569 x 139 um)
     - lane 1 integrator, property and geometry units
     - 373,500
     - 218,600
     - 171%
     - 78%
   * - Open centre (1,201 x 407 um, with the strips beside the log/exp
       tables)
     - per-step units, parameters and per-step values of both lanes,
       register port, result FIFO
     - 905,000
     - 603,100
     - 150%
     - 49%
   * - South free span (417 x 191 um)
     - output registers
     - 5,000
     - 79,700
     - 6%
     - 2%
   * - Whole core
     -
     - 1,714,000
     - 1,199,600
     - 143%
     - 50%

At this estimate the example outline does not hold, and even in an outline
near 50% the lane bands stay above the 65% local density that the
floorplan allows. The first synthesis corrects the estimate before the
outline is set. If the lanes then still land far from the planned 32,000
cells, the operand widths are reviewed against the accuracy of the model,
and the planned size is corrected, not the lane count. The loop needs twelve
products per slot, which six multipliers can serve when each is used on both
phases, against the eight priced here. If a band still exceeds about 65%,
the arrangement changes.


Floorplan
=========

The core is a rectangle of about 3.5 to 1 between the engine-cycle model to
the north and the sensor-synthesis block to the south. It is sized at RTL
freeze to 50% utilization with the base netlist. The ten macros cover 0.989
mm2. A cell area of 0.6 mm2 gives a core of about 2,770 by 790 um, and 0.9
mm2 gives about 3,130 by 895 um. The sizes below are those of the 2,770 by
790 um example.

Macro rows
----------

The macros lie in three rows with their pins facing the logic. In ``R0`` a
macro's pins face south.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Row
     - Macros, west to east
     - Orientation
     - Placement
   * - North
     - lane 0 log/exp, geometry, property
     - ``R0``
     - flush with the north edge, east of the north free span
   * - Centre, upper
     - lane 0 burned state, unburned state
     - ``MX``
     - flush with the east edge, pins toward the lane 0 band
   * - Centre, lower
     - lane 1 burned state, unburned state
     - ``R0``
     - flush with the east edge, pins toward the lane 1 band
   * - South
     - lane 1 log/exp, geometry, property
     - ``MX``
     - flush with the south edge, east of the south free span

The north and south rows are 3 x 784.48 = 2,353 um long, which leaves a free
span of 417 by 191 um at their west ends. The centre row holds the four
state memories as two back-to-back pairs, 1,569 um long and 128.7 um high,
centred between the outer rows. Each lane's band lies between its outer row
and the centre row, (790 - 2 x 191.34 - 2 x 64.36) / 2 = 139.3 um high and
1,569 um long. Each lane's loop closes at the east end of its band, between
its property map and its two state memories.

No signal can cross a macro north to south. The SRAMs block Metal1 to
Metal4, Metal5 runs east to west and TopMetal1 carries the grid. The west
part of the core is therefore kept free of macros from the north edge to the
south edge, and all paths between the north and south halves passes through
it. It holds the sequencer under the north free span, the host front end at
the west edge, the register file, both lanes' burn-rate and wall-heat units
facing the log/exp tables, and the result FIFO above the south free span,
which itself holds the output registers. Per-step values travel east to the
integrators through pipeline registers, which they can afford because they
are computed a step ahead. The positions along each row are set at the first
placement from the congestion map, keeping the three rows, the pin-facing
rule and each lane's loop corner.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Edge
     - Ports
     - Pins
     - Position
   * - North
     - ``clk``, ``rst_n``, ``crank_*``, ``event_*``
     - 70
     - over the north free span
   * - South
     - ``result_*``
     - 66
     - over the south free span
   * - West
     - ``host_clk``, ``host_rst_n``, ``reg_*``, ``scan_*``, ``test_mode``
     - 99
     - along the edge
   * - East
     - none
     - 0
     -

The north pins sit at a pitch of about 6 um over the 417 um span, and the
west pins at about 8 um. The clock enters over the north free span, and its
trunk runs east through the bands, with early branches to the SRAM clock
pins. ``host_clk`` enters at the west edge beside the host front end.


Power grid
==========

The grid uses the Metal1 cell rails, Metal5 and TopMetal1. TopMetal1 straps
run north to south and are the block's supply pins. Metal5 straps run east
to west and cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``), to which they connect. ``VDDARRAY!`` joins the core supply.
Signals use Metal2 to Metal5, and TopMetal2 is left to the chip. The chip's
TopMetal2 straps feed the block from above, and their pitch, given in the
integration notes, sets the feed points for the IR-drop analysis.

The static IR drop must stay within 3% of the supply on each rail, from the
TopMetal1 pins at those feed points to the cell rails. The drop of the chip
grid above the pins adds to it and belongs to the chip's share of the
budget. The analysis uses the activity of the sustained-workload testbench
run, and its result is recorded in ``runs/``.


Diesel revision
===============

The ``diesel`` revision gives each cylinder a second Wiebe function for the
pilot injection, while the main function of ``base`` describes the main
injection. It is built from the same RTL tree with the define
``CTE_DIESEL``, which sets ``WIEBE_COUNT`` in ``cte_pkg`` to 2, and with the
same flow, floorplan, macro and pin scripts and die. The ports and the
register map are those of ``base``. Pilot events arm the second function,
and registers 12 to 15 of each cylinder hold its parameters (see
Templemore-CTE interface, Combustion events and Per-cylinder registers).

Both functions are evaluated on the burn-rate datapath, and their mass
fractions are combined into the single mass fraction burned *xb* before
*dxb* is formed. The per-step values, the state loop and its stage table are
therefore those of ``base``. The combined burn reaches the integrator's
energy balance through *f*, *fqL* and the zone masses, and no logic is added
beside the integrators, so the lane bands keep their ``base`` density.

Second Wiebe function
---------------------

Each cylinder keeps the state below for its second function, beside that of
its main function. The combined *xb_cur* and the heat *qL_burn* serve both
functions.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - State
     - Bits
     - Set
     - Cleared
   * - *armed2*, *soc2*, *heat2*
     - 1, 13, 12
     - by a pilot event applied at a step start, *armed2* also by a run
       start while *ignited2* is set
     - *armed2* when the second function starts, all three by the core
       reset only
   * - *ignited2*
     - 1
     - when the second function starts
     - when the step that it was started for starts, and when a run starts
   * - *burning2*, *u2*
     - 1, 24
     - *burning2* when the second function starts, *u2* every step while
       it burns
     - at ``IVC`` and when a run starts
   * - working register
     - 24
     - by the second function's rounds (*t2*, then -(*y2* << 1), then *xp*)
     - never, because each step writes it before reading it

Its parameters are ``WIEBE_LOG_A2``, ``WIEBE_M1_2``, ``WIEBE_RATE2`` and
``WIEBE_SHARE2``. The first three have the formats of ``WIEBE_LOG_A``,
``WIEBE_M1`` and ``WIEBE_RATE``, so both functions share one datapath.
``WIEBE_SHARE2`` is the share of the charge that the second function burns
when it is complete. All four reset to zero.

Per-step path
-------------

In ``diesel`` the Wiebe part of the per-step path reads as follows. It
replaces the lines of the ``base`` per-step path from the ``IVC`` test to
*xb_next*, and everything from *dxb* on is unchanged::

    if phi_n = IVC:
        burning = 0;  u = 0;  burning2 = 0;  u2 = 0;  xb_cur = 0
    if armed and not burning and phi_n = soc and active(phi_n):
        burning = 1;  armed = 0;  ignited = 1;  u = 0;  qL_burn = heat
    if armed2 and not burning2 and phi_n = soc2 and active(phi_n):
        burning2 = 1;  armed2 = 0;  ignited2 = 1;  u2 = 0
        if not burning: qL_burn = heat2

    x1 = 0;  x2 = 0
    if burning:
        u  = min(u + WIEBE_RATE, 2^24 - 1)
        x1 = wiebe(u, WIEBE_LOG_A, WIEBE_M1)
    if burning2:
        u2 = min(u2 + WIEBE_RATE2, 2^24 - 1)
        x2 = wiebe(u2, WIEBE_LOG_A2, WIEBE_M1_2)

    xp      = (WIEBE_SHARE2 * (x2 >> 6)) >> 12
    xb_next = x1 + (((2^23 - x1) * xp) >> 17)

``wiebe(u, A, M)`` is the function ``wiebe(u)`` of the ``base`` per-step
path with *A* in place of ``WIEBE_LOG_A`` and *M* in place of
``WIEBE_M1``. *A* is sign-extended from 16 bits in both functions.

*xp* is the share of the charge that the pilot has burned, up to
``WIEBE_SHARE2``. The main function burns the fraction *x1* of the charge
that the pilot has left, so in real numbers xb = xp + (1 - xp) x1. Once the
pilot burn is complete this is the usual double Wiebe sum, with the weight
``WIEBE_SHARE2`` on the pilot and one minus it on the main function, and the
combined fraction reaches one when the main function does. Each function
advances once per crank step, by its own rate. The combined increment *dxb*
is then spread over the eight sub-steps exactly as in ``base``: the loop
moves the zone masses by *dmR* in every sub-step and adds the same *fqL* to
the burned zone's energy term.

The fixed-point form has these properties:

* *xp* stays below 2^17 and *xb_next* never exceeds 2^23, so neither needs
  a clamp. *xb_next* never falls when *x1* or *xp* grows.
* With *x2* = 0 (no pilot burn) or ``WIEBE_SHARE2`` = 0, *xp* is zero and
  *xb_next* = *x1*. This *x1* equals the *xb_next* of ``base``, because in
  ``base`` *xb_cur* is zero whenever *burning* is zero, so the per-step
  values are bit for bit those of ``base``.
* A pilot start changes *qL_burn* only while the main function is not
  burning. With ``WIEBE_SHARE2`` = 0, *dxb* and hence *f* and *fqL* are zero
  at such times, so a cylinder whose share is zero gives the results of
  ``base`` whatever pilot events it receives.

One heat value serves both functions. *qL_burn* is the main event's
``heat`` once the main function has started in the engine cycle, and the
pilot event's before that. When both functions start in the same step, the
main event's heat is used. A pilot event that arrives while the second
function burns waits, armed, for a later engine cycle, just as a main event
does, so neither function is ever restarted in the middle of a burn.

Schedule
--------

The burn-rate unit issues ten rounds in ``diesel``, three for the pilot
followed by the seven of ``base``. Each round takes one request per cylinder
in consecutive cycles and is followed by two cycles without a request, as
in ``base``.

.. list-table::
   :header-rows: 1
   :widths: 8 26 30 36

   * - Round
     - Log/exp request
     - Product
     - Written
   * - P0
     - log2(*u2*, 22)
     - ``WIEBE_M1_2`` x *Lu2*
     - *t2* to the working register
   * - P1
     - exp2(*t2*, 16, 24)
     - *k17* x ``MASS_SCALE``
     - -(*y2* << 1) to the working register, *wbs*
   * - P2
     - exp2(-(*y2* << 1), 23, 24)
     - ``WIEBE_SHARE2`` x (*x2* >> 6)
     - *xp* to the working register
   * - R0
     - log2(*u*, 22)
     - ``WIEBE_M1`` x *Lu*
     - *t*
   * - R1
     - exp2(*t*, 16, 24)
     - ``GAS_MASS`` x *x17*
     - -(*y* << 1), *mRu*
   * - R2
     - exp2(-(*y* << 1), 23, 24)
     - (2^23 - *x1*) x *xp*
     - *xb_next*, *dxb*
   * - R3
     - log2(*dxb*, 23)
     - ``GAS_MASS`` x *k17*
     - *mh*, *mRb*
   * - R4
     - log2(*mh*, 23)
     - ``GAS_MASS`` x *d17*
     - exponent of *f*, *dmR*
   * - R5
     - exp2(exponent, 18, 18)
     - *f* x *qL_burn*
     - *f*, *fqL*
   * - R6
     -
     - *e17* x ``MASS_SCALE``
     - *wbe*

In ``base`` the unit issues R0 to R6 only and forms *wbs* in R2 in place of
the combining product. In ``diesel`` *wbs* moves to P1, whose product is
otherwise unused. Every product fits the unit's 24 by 18 multiplier. Note
that 2^23 - *x1* can reach 2^23, so the combining product is formed as
(-*x1*) x *xp* with *xp* << 23 as its addend.

P0 begins as soon as the bookkeeping has written the second burn state of
cylinder 0, six cycles after the step start, and R0 begins 36 cycles after
the step start. The pilot rounds write only the working registers until P1
writes *wbs*, from 26 cycles after the step start. The integrator has by
then taken the bank of its last cylinder (16 cycles after the step start),
so no per-step value is overwritten before it is used. The log/exp engine
of a lane then serves 105 requests in a step, 72 for the burn-rate unit and
33 for the wall-heat unit, whose speed logarithm is taken once per lane,
against 81 in ``base``. The wall-heat unit takes the free cycles in its own
round order, as in ``base``, and the last per-step value of a lane is
written 122 cycles after the step start. That leaves six cycles before the
next step can start, so crank steps still follow every 128 cycles. The
``base`` figure of 108 cycles is the one seen in simulation, and the
``diesel`` figure is counted from the same round timing.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Addition (both lanes)
     - Flops
     - Area (um2)
     - Placed in
   * - Four parameters of sixteen cylinders (16 + 12 + 18 + 12 bits)
     - 928
     - 59,000
     - open centre
   * - Second burn state of sixteen cylinders (49 bits each)
     - 784
     - 50,000
     - open centre
   * - Pilot event state of sixteen cylinders (27 bits each)
     - 432
     - 28,000
     - north free span
   * - Second bookkeeping stages, operand selection and round control of
       both burn-rate units
     - 340
     - 70,000
     - open centre
   * - **Total (estimate)**
     - **2,484**
     - **207,000**
     - about 8 % of ``base``

At RTL freeze (commit 0b5d428) the ``base`` netlist holds 2,663,779 um2
of cells at floorplan, scan flops included, in a core of 4,701.6 x
1,341.9 um, which leaves 5,320,350 um2 beside the SRAMs (50.1 %). The
additions above bring that to about 2,870,000 um2, or 53.9 %, against the
planned 54 %. This is an estimate from prices, since the ``diesel`` netlist
is not built yet. A placement of it in the ``base`` outline, recorded in
``runs/``, will give its measured utilization. A short script compares the
two final layouts' outlines and pin shapes.
