#!/usr/bin/env python3
# Templemore-CTE reference model

import argparse
import math
import os
import sys

STEPS_PER_CYCLE = 7200
LANES = 2
CYLINDERS_PER_LANE = 8
CYLINDERS = LANES * CYLINDERS_PER_LANE
SUB_STEPS = 8

ID_VALUE = 0x43544531
REVISIONS = {"base": 1, "diesel": 2}

ADDR_ID = 0x000
ADDR_REVISION = 0x001
ADDR_CONTROL = 0x002
ADDR_STATUS = 0x003
ADDR_START_ANGLE = 0x004
ADDR_START_PRESSURE = 0x005
ADDR_WALL_TEMPERATURE = 0x006
ADDR_WOSCHNI_CONSTANT = 0x007
ADDR_GAS_CONSTANT_LOG = 0x008
ADDR_STEP_COUNT = 0x009
ADDR_EVENT_COUNT = 0x00A
ADDR_PILOT_COUNT = 0x00B
ADDR_RESULT_COUNT = 0x00C
ADDR_ENGINE_ANGLE = 0x00D
ADDR_TABLE_SELECT = 0x040
ADDR_TABLE_STATUS = 0x041
ADDR_PARAMS = 0x100
ADDR_WINDOW = 0x400

CONSTANT_WIDTH = {
    ADDR_START_ANGLE: 13,
    ADDR_START_PRESSURE: 32,
    ADDR_WALL_TEMPERATURE: 24,
    ADDR_WOSCHNI_CONSTANT: 24,
    ADDR_GAS_CONSTANT_LOG: 24,
}

PARAM_OFFSET = 0
PARAM_IVC = 1
PARAM_EVO = 2
PARAM_WIEBE_LOG_A = 3
PARAM_WIEBE_M1 = 4
PARAM_WIEBE_RATE = 5
PARAM_KERNEL = 6
PARAM_MASS_SCALE = 7
PARAM_GAS_MASS = 8
PARAM_PRESSURE = 9
PARAM_NAMES = ("OFFSET", "IVC", "EVO", "WIEBE_LOG_A", "WIEBE_M1", "WIEBE_RATE",
               "KERNEL", "MASS_SCALE", "GAS_MASS")
PARAM_WIDTH = (13, 13, 13, 16, 12, 18, 16, 16, 18)

# Second Wiebe function, registers 12 to 15 of the diesel revision
PARAM_WIEBE_LOG_A2 = 12
PARAM_WIEBE_M1_2 = 13
PARAM_WIEBE_RATE2 = 14
PARAM_WIEBE_SHARE2 = 15
SECOND_PARAM_FIRST = PARAM_WIEBE_LOG_A2
SECOND_PARAM_NAMES = ("WIEBE_LOG_A2", "WIEBE_M1_2", "WIEBE_RATE2", "WIEBE_SHARE2")
SECOND_PARAM_WIDTH = (16, 12, 18, 12)

TABLE_UNBURNED = 0
TABLE_BURNED = 1
TABLE_PROPERTY = 2
TABLE_GEOMETRY = 3
TABLE_LOG_EXP = 4
TABLE_NAMES = ("unburned", "burned", "property", "geometry", "log_exp")
TABLE_DEPTH = (64, 64, 512, 512, 256)

# Stream word kinds. A halt word ends the run after the step of the crank word before it, or during
# that word's priming step with HALT_IN_PRIMING set, and starts the next run at its angle.
STREAM_CRANK = 1
STREAM_EVENT = 2
STREAM_HALT = 3
HALT_IN_PRIMING = 1 << 16

RESULT_ORDER = [cylinder for slot in range(CYLINDERS_PER_LANE)
                for cylinder in (slot, CYLINDERS_PER_LANE + slot)]

STEP_VALUE_NAMES = ("f", "fqL", "mRu", "mRb", "dmR", "wbs", "wbe", "hAm", "rRp")
STEP_TRACE_NAMES = ("Tu0", "Tb0", "p0k", "Tm0", "burning", "u", "xb_next", "dxb", "mb", "mh",
                    "Lp", "LT", "Ln", "W") + STEP_VALUE_NAMES
SECOND_TRACE_NAMES = ("burning2", "u2", "x1", "x2", "xp", "qL_burn")

MASK32 = 0xFFFFFFFF
S24_MAX = (1 << 23) - 1
S24_MIN = -(1 << 23)
S18_MAX = (1 << 17) - 1
S18_MIN = -(1 << 17)
U18_MAX = (1 << 18) - 1
U24_MAX = (1 << 24) - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def ssat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return high if value > high else low if value < low else value


def usat(value, width):
    high = (1 << width) - 1
    return high if value > high else 0 if value < 0 else value


def log2_fixed(x, fraction_bits, table, used):
    if x == 0:
        return S24_MIN
    lead = x.bit_length() - 1
    normal = (x << (31 - lead)) & MASK32
    index = (normal >> 24) & 127
    fraction = (normal >> 8) & 0xFFFF
    used.add(index)
    base, slope = table[index]
    mantissa = base + ((slope * fraction) >> 16)
    result = ((lead - fraction_bits) << 17) + (mantissa >> 7)
    return S24_MAX if result > S24_MAX else S24_MIN if result < S24_MIN else result


def exp2_fixed(y, out_fraction_bits, width, table, used):
    integer = y >> 17
    fraction = y & 0x1FFFF
    index = 128 + (fraction >> 10)
    used.add(index)
    base, slope = table[index]
    mantissa = base + ((slope * (fraction & 1023)) >> 10)
    shift = integer + out_fraction_bits - 23
    if shift >= 0:
        value = mantissa << shift
    elif -shift > 30:
        value = 0
    else:
        value = mantissa >> -shift
    limit = (1 << width) - 1
    return limit if value > limit else value


def tmean(unburned, burned, weight):
    top_unburned = unburned >> 8
    value = top_unburned + ((weight * (((burned >> 8) - top_unburned) >> 1)) >> 15)
    return U24_MAX if value > U24_MAX else 0 if value < 0 else value


def decode_geometry(word):
    return (word >> 40) & 0xFFFFFF, to_signed(word >> 24, 16), to_signed(word, 24)


def decode_property(word):
    return (word >> 46) & 0x3FFFF, to_signed(word >> 30, 16)


def decode_log_exp(word):
    # Both slope fields are unsigned 18-bit because the first log rows exceed 2^17.
    return (word >> 40) & 0xFFFFFF, (word >> 22) & 0x3FFFF


DECODERS = (lambda word: word & MASK32, lambda word: word & MASK32,
            decode_property, decode_geometry, decode_log_exp)


class CteModel:
    def __init__(self, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.wiebe_count = REVISIONS[revision]
        self.memory = [[[0] * depth for depth in TABLE_DEPTH] for _ in range(LANES)]
        self.decoded = [[[DECODERS[table](0)] * depth for table, depth in enumerate(TABLE_DEPTH)]
                        for _ in range(LANES)]
        self.loaded = [[set() for _ in TABLE_DEPTH] for _ in range(LANES)]
        self.reads = [[set() for _ in TABLE_DEPTH] for _ in range(LANES)]
        self.trace_cylinder = None
        self.trace_steps = range(0)
        self.trace = []
        self.prime_first_step = True
        # The low half of a window write survives a core reset, as the register has no reset
        self.window_low = 0
        self.reset()

    # Core reset: registers and event state, memories kept
    def reset(self):
        self.constants = {address: 0 for address in CONSTANT_WIDTH}
        self.params = [[0] * len(PARAM_WIDTH) for _ in range(CYLINDERS)]
        self.running = False
        self.table_error = False
        self.table_select = 0
        self.step_count = 0
        self.event_count = 0
        self.pilot_count = 0
        self.result_count = 0
        self.engine_angle = 0
        self.next_angle = 0
        self.event_queue = []
        self.armed = [0] * CYLINDERS
        self.ignited = [0] * CYLINDERS
        self.soc = [0] * CYLINDERS
        self.heat = [0] * CYLINDERS
        self.second_params = [[0] * len(SECOND_PARAM_WIDTH) for _ in range(CYLINDERS)]
        self.armed2 = [0] * CYLINDERS
        self.ignited2 = [0] * CYLINDERS
        self.soc2 = [0] * CYLINDERS
        self.heat2 = [0] * CYLINDERS
        self.pressure = [0] * CYLINDERS
        self._clear_run_state()

    def _clear_run_state(self):
        self.primed = False
        self.dp_prev = [0] * CYLINDERS
        self.step_values = [(0,) * len(STEP_VALUE_NAMES) for _ in range(CYLINDERS)]
        self.burning = [0] * CYLINDERS
        self.u = [0] * CYLINDERS
        self.xb = [0] * CYLINDERS
        self.heat_burn = [0] * CYLINDERS
        self.burning2 = [0] * CYLINDERS
        self.u2 = [0] * CYLINDERS

    # Direct table load, bypassing the register port
    def load_table(self, lane, table, words):
        for index, word in enumerate(words):
            self.store(lane, table, index, word)

    def store(self, lane, table, index, word):
        self.memory[lane][table][index] = word
        self.decoded[lane][table][index] = DECODERS[table](word)
        self.loaded[lane][table].add(index)

    def _selected_table(self):
        if 1 <= self.table_select <= 10:
            return (self.table_select - 1) // 5, (self.table_select - 1) % 5
        return None

    def _window_allowed(self):
        return not self.running and self._selected_table() is not None

    # Register port
    def write(self, address, data):
        address &= 0xFFF
        data &= MASK32
        if address == ADDR_CONTROL:
            if data & 1 and not self.running:
                self._start_run()
            elif not data & 1:
                self.running = False
        elif address == ADDR_STATUS:
            if data & 2:
                self.table_error = False
        elif address in CONSTANT_WIDTH:
            self.constants[address] = data & ((1 << CONSTANT_WIDTH[address]) - 1)
        elif address == ADDR_TABLE_SELECT:
            self.table_select = data & 0xF
        elif ADDR_PARAMS <= address < ADDR_PARAMS + 16 * CYLINDERS:
            cylinder, index = divmod(address - ADDR_PARAMS, 16)
            if index == PARAM_PRESSURE:
                self.pressure[cylinder] = data
            elif index < len(PARAM_WIDTH):
                self.params[cylinder][index] = data & ((1 << PARAM_WIDTH[index]) - 1)
            elif index >= SECOND_PARAM_FIRST and self.wiebe_count == 2:
                second = index - SECOND_PARAM_FIRST
                self.second_params[cylinder][second] = data & ((1 << SECOND_PARAM_WIDTH[second]) - 1)
        elif address >= ADDR_WINDOW:
            if not self._window_allowed():
                self.table_error = True
                return
            lane, table = self._selected_table()
            index = ((address >> 1) & 511) % TABLE_DEPTH[table]
            if address & 1:
                self.store(lane, table, index, (data << 32) | self.window_low)
            else:
                self.window_low = data

    def read(self, address):
        address &= 0xFFF
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_REVISION:
            return self.wiebe_count
        if address == ADDR_CONTROL:
            return int(self.running)
        if address == ADDR_STATUS:
            return int(self.running) | (int(self.table_error) << 1)
        if address in CONSTANT_WIDTH:
            return self.constants[address]
        if address == ADDR_STEP_COUNT:
            return self.step_count & MASK32
        if address == ADDR_EVENT_COUNT:
            return self.event_count & MASK32
        if address == ADDR_PILOT_COUNT:
            return self.pilot_count & MASK32
        if address == ADDR_RESULT_COUNT:
            return self.result_count & MASK32
        if address == ADDR_ENGINE_ANGLE:
            return self.engine_angle
        if address == ADDR_TABLE_SELECT:
            return self.table_select
        if address == ADDR_TABLE_STATUS:
            return int(self.table_error)
        if ADDR_PARAMS <= address < ADDR_PARAMS + 16 * CYLINDERS:
            cylinder, index = divmod(address - ADDR_PARAMS, 16)
            if index == PARAM_PRESSURE:
                return self.pressure[cylinder]
            if index >= SECOND_PARAM_FIRST and self.wiebe_count == 2:
                return self.second_params[cylinder][index - SECOND_PARAM_FIRST]
            return self.params[cylinder][index] if index < len(PARAM_WIDTH) else 0
        if address >= ADDR_WINDOW:
            if not self._window_allowed():
                self.table_error = True
                return 0
            lane, table = self._selected_table()
            index = ((address >> 1) & 511) % TABLE_DEPTH[table]
            word = self.memory[lane][table][index]
            return (word >> 32) & MASK32 if address & 1 else word & MASK32
        return 0

    # A burn started for a step that never ran is cleared with the burn state, so its event is armed again
    def _start_run(self):
        for cylinder in range(CYLINDERS):
            if self.ignited[cylinder]:
                self.armed[cylinder] = 1
            if self.ignited2[cylinder]:
                self.armed2[cylinder] = 1
        self.ignited = [0] * CYLINDERS
        self.ignited2 = [0] * CYLINDERS
        self.running = True
        self.step_count = 0
        self.next_angle = self.constants[ADDR_START_ANGLE] % STEPS_PER_CYCLE
        self.engine_angle = self.next_angle
        self._clear_run_state()

    # Halt after the last step and start a run at another angle
    def restart(self, start_angle):
        self.write(ADDR_CONTROL, 0)
        self.write(ADDR_START_ANGLE, start_angle)
        self.write(ADDR_CONTROL, 1)

    # Stream inputs
    def event(self, word):
        if (word >> 27) & 1:
            self.pilot_count += 1
        else:
            self.event_count += 1
        self.event_queue.append(word & MASK32)

    def _apply_event(self, word):
        cylinder = (word >> 28) & 0xF
        if (word >> 27) & 1:
            if self.wiebe_count == 2:
                self.armed2[cylinder] = 1
                self.soc2[cylinder] = (word >> 12) & 0x1FFF
                self.heat2[cylinder] = word & 0xFFF
            return
        self.armed[cylinder] = 1
        self.soc[cylinder] = (word >> 12) & 0x1FFF
        self.heat[cylinder] = word & 0xFFF

    # With priming_only, the run is halted during its priming step and the word waits for the next run
    def crank(self, word, priming_only=False):
        if not self.running:
            raise RuntimeError("crank word given while the sequencer is halted")
        if self.event_queue:
            self._apply_event(self.event_queue.pop(0))
        rpm = word & 0xFFFF
        angle = self.next_angle

        # Prime the per-step values once per run, from the step before the first
        if not self.primed:
            self.primed = True
            if self.prime_first_step:
                before = (angle - 1) % STEPS_PER_CYCLE
                for cylinder in range(CYLINDERS):
                    state = self._start_state(cylinder, before)
                    self._per_step(cylinder, -1, before, angle, rpm, *state)
        if priming_only:
            return []

        # Start the step, which takes the burns started for it
        self.ignited = [0] * CYLINDERS
        self.ignited2 = [0] * CYLINDERS
        self.next_angle = (angle + 1) % STEPS_PER_CYCLE
        self.engine_angle = angle
        step = self.step_count
        self.step_count += 1
        results = [0] * CYLINDERS
        for cylinder in range(CYLINDERS):
            state = self._start_state(cylinder, angle)
            results[cylinder] = self._sub_steps(cylinder, step, angle, *state)
            self._per_step(cylinder, step, angle, self.next_angle, rpm, *state)
        self.result_count += CYLINDERS
        return [results[cylinder] for cylinder in RESULT_ORDER]

    def _active(self, cylinder, angle):
        params = self.params[cylinder]
        phi = (angle - params[PARAM_OFFSET]) % STEPS_PER_CYCLE
        window = (params[PARAM_EVO] - params[PARAM_IVC]) % STEPS_PER_CYCLE
        return phi, (phi - params[PARAM_IVC]) % STEPS_PER_CYCLE < window

    # Words and pressure that a step starts from: live words while active, else start words
    def _start_state(self, cylinder, angle):
        lane = cylinder >> 3
        base_index = 8 * (cylinder & 7)
        _, active = self._active(cylinder, angle)
        word_index = base_index if active else base_index + 1
        reads = self.reads[lane]
        reads[TABLE_UNBURNED].add(word_index)
        reads[TABLE_BURNED].add(word_index)
        tables = self.decoded[lane]
        return (tables[TABLE_UNBURNED][word_index], tables[TABLE_BURNED][word_index],
                self.pressure[cylinder])

    def _sub_steps(self, cylinder, step, angle, tu0, tb0, p0k):
        lane = cylinder >> 3
        base_index = 8 * (cylinder & 7)
        tables = self.decoded[lane]
        reads = self.reads[lane]
        unburned_state = tables[TABLE_UNBURNED]
        burned_state = tables[TABLE_BURNED]
        property_map = tables[TABLE_PROPERTY]
        geometry = tables[TABLE_GEOMETRY]
        constants = self.constants
        tracing = cylinder == self.trace_cylinder and step in self.trace_steps
        phi, active = self._active(cylinder, angle)

        f, fqL, mRu, mRb, dmR, wbs, wbe, hAm, rRp = self.step_values[cylinder]
        start_pressure = constants[ADDR_START_PRESSURE]
        wall = constants[ADDR_WALL_TEMPERATURE]

        # Run the eight sub-steps
        tu, tb = tu0, tb0
        p = p0k
        dp_prev = self.dp_prev[cylinder]
        torque = 0
        geometry_used = reads[TABLE_GEOMETRY]
        property_used = reads[TABLE_PROPERTY]
        for sub in range(SUB_STEPS):
            q = (8 * phi + sub) % 28800
            negative = q >= 14400
            if negative:
                q = 28800 - q
            position = (q * 4660) >> 8
            row = position >> 9
            fr9 = position & 511
            if row > 511:
                row, fr9 = 511, 511
            # Row 0 follows row 511, since dV is zero at 0 and at 180 degrees
            row_next = (row + 1) & 511
            geometry_used.add(row)
            geometry_used.add(row_next)

            property_rows = []
            for zone_offset, temperature in ((0, tu), (256, tb)):
                if temperature >> 31:
                    prow, fr12 = 255, 4095
                else:
                    prow, fr12 = (temperature >> 23) & 255, (temperature >> 11) & 4095
                property_used.add(zone_offset + prow)
                property_rows.append((zone_offset + prow, fr12))

            if not active:
                p = start_pressure
                dp_prev = 0
                if tracing:
                    self.trace.append(("sub", step, sub, dict(row=row, fr9=fr9, p=p, Tu=tu, Tb=tb)))
                continue

            inv_base, inv_slope, dv_word = geometry[row]
            inv_v = inv_base + ((inv_slope * fr9) >> 5)
            inv_v18 = inv_v >> 6
            inv_v18 = U18_MAX if inv_v18 > U18_MAX else 0 if inv_v18 < 0 else inv_v18
            dv_row = dv_word >> 6
            dv_next = geometry[row_next][2] >> 6
            dv18 = dv_row + (((dv_next - dv_row) * fr9) >> 9)
            if negative:
                dv18 = -dv18
            dv18 = S18_MAX if dv18 > S18_MAX else S18_MIN if dv18 < S18_MIN else dv18

            rdl = (dp_prev * rRp) >> 15
            rdl = S18_MAX if rdl > S18_MAX else S18_MIN if rdl < S18_MIN else rdl

            zone_terms = []
            for zone, temperature in ((0, tu), (1, tb)):
                top = temperature >> 8
                a1 = (top * rdl) >> 19
                dtw = (top - wall) >> 1
                a2 = (hAm * dtw) >> 21
                s = a1 - a2 + (fqL if zone else 0)
                s = S24_MAX if s > S24_MAX else S24_MIN if s < S24_MIN else s
                prow, fr12 = property_rows[zone]
                icp_base, icp_slope = property_map[prow]
                icp = icp_base + ((icp_slope * fr12) >> 12)
                icp = U18_MAX if icp > U18_MAX else 0 if icp < 0 else icp
                product = icp * s
                dt32 = product >> 15
                dtp = product >> 17
                dtp = S24_MAX if dtp > S24_MAX else S24_MIN if dtp < S24_MIN else dtp
                zone_terms.append((a1, a2, s, icp, dt32, dtp))
            dt32u, dtpu = zone_terms[0][4], zone_terms[0][5]
            dt32b, dtpb = zone_terms[1][4], zone_terms[1][5]

            mix = (f * (((tu >> 8) - (tb >> 8)) >> 1)) >> 9
            tu = usat(tu + dt32u, 32)
            tb = usat(tb + dt32b + mix, 32)

            # Move the zone masses to the middle of this sub-step
            moved = ((2 * sub + 1) * dmR) >> 4
            mRu_sub = usat(mRu - moved, 18)
            mRb_sub = usat(mRb + moved, 18)

            b1 = mRu_sub * dtpu
            b2 = mRb_sub * dtpb
            b3 = (p >> 8) * dv18
            total = (b1 + b2 - (b3 >> 2)) >> 20
            total = S24_MAX if total > S24_MAX else S24_MIN if total < S24_MIN else total
            dprod = inv_v18 * total
            increment = dprod >> 14
            p = usat(p + increment, 32)
            dp_prev = S24_MAX if increment > S24_MAX else S24_MIN if increment < S24_MIN else increment
            torque += b3 >> 21

            if tracing:
                values = dict(row=row, fr9=fr9, invV18=inv_v18, dV18=dv18, Rdl=rdl)
                for suffix, terms in zip("ub", zone_terms):
                    for name, value in zip(("a1", "a2", "s", "icp", "dT32", "dTp"), terms):
                        values[name + suffix] = value
                values.update(mix=mix, mRu=mRu_sub, mRb=mRb_sub, b1=b1, b2=b2, b3=b3, S=total,
                              dprod=dprod, p=p, Tu=tu, Tb=tb)
                self.trace.append(("sub", step, sub, values))

        # Write back state and form the result
        unburned_state[base_index] = tu
        burned_state[base_index] = tb
        self.memory[lane][TABLE_UNBURNED][base_index] = tu
        self.memory[lane][TABLE_BURNED][base_index] = tb
        self.pressure[cylinder] = p
        self.dp_prev[cylinder] = dp_prev
        mean = tmean(tu, tb, wbe)
        result = ((cylinder << 60) | (usat(p >> 12, 20) << 40) | (usat(mean >> 8, 16) << 24)
                  | (ssat(torque, 24) & 0xFFFFFF))
        if tracing:
            self.trace.append(("result", step, angle, dict(phi=phi, active=int(active), result=result)))
        return result

    # Per-step values of the next step, from the words and pressure this step started with
    def _per_step(self, cylinder, step, angle, next_angle, rpm, tu0, tb0, p0k):
        lane = cylinder >> 3
        log_exp = self.decoded[lane][TABLE_LOG_EXP]
        log_exp_used = self.reads[lane][TABLE_LOG_EXP]
        params = self.params[cylinder]
        constants = self.constants
        tracing = cylinder == self.trace_cylinder and step in self.trace_steps
        phi_next, active_next = self._active(cylinder, next_angle)
        used = self.step_values[cylinder]
        wbs = used[5]

        tm0 = tmean(tu0, tb0, wbs)
        if self.wiebe_count == 2:
            xb_cur, xb_next, second = self._double_wiebe(cylinder, phi_next, active_next, log_exp, log_exp_used)
        else:
            xb_cur, xb_next = self._single_wiebe(cylinder, phi_next, active_next, log_exp, log_exp_used)
        dxb = max(xb_next - xb_cur, 0)
        kernel = params[PARAM_KERNEL] << 7
        mb = xb_cur + kernel
        mh = mb + (dxb >> 1)
        if dxb == 0:
            f_next = 0
        else:
            ratio = (log2_fixed(dxb, 23, log_exp, log_exp_used)
                     - log2_fixed(mh, 23, log_exp, log_exp_used) - (3 << 17))
            f_next = exp2_fixed(ssat(ratio, 24), 18, 18, log_exp, log_exp_used)
        fqL_next = ssat((f_next * self.heat_burn[cylinder]) >> 1, 24)
        x17 = ((1 << 23) - xb_cur) >> 6
        k17 = mb >> 6
        d17 = dxb >> 6
        e17 = (xb_next + kernel) >> 6
        gas_mass = params[PARAM_GAS_MASS]
        mass_scale = params[PARAM_MASS_SCALE]
        mRu_next = usat((gas_mass * x17) >> 17, 18)
        mRb_next = usat((gas_mass * k17) >> 17, 18)
        dmR_next = usat((gas_mass * d17) >> 17, 18)
        wbs_next = usat((k17 * mass_scale) >> 17, 16)
        wbe_next = usat((e17 * mass_scale) >> 17, 16)
        lp = log2_fixed(p0k, 22, log_exp, log_exp_used)
        lt = log2_fixed(tm0, 11, log_exp, log_exp_used)
        ln = log2_fixed(rpm, 0, log_exp, log_exp_used)
        woschni = ssat(to_signed(constants[ADDR_WOSCHNI_CONSTANT], 24) + ((205 * lp) >> 8)
                       + ((-136 * lt) >> 8) + ((-51 * ln) >> 8), 24)
        hAm_next = exp2_fixed(woschni, 28, 18, log_exp, log_exp_used)
        gas_log = to_signed(constants[ADDR_GAS_CONSTANT_LOG], 24)
        rRp_next = exp2_fixed(ssat(gas_log - lp, 24), 18, 18, log_exp, log_exp_used)
        self.xb[cylinder] = xb_next
        self.step_values[cylinder] = (f_next, fqL_next, mRu_next, mRb_next, dmR_next, wbs_next, wbe_next,
                                      hAm_next, rRp_next)

        if tracing:
            values = dict(Tu0=tu0, Tb0=tb0, p0k=p0k, Tm0=tm0, burning=self.burning[cylinder],
                          u=self.u[cylinder], xb_next=xb_next, dxb=dxb, mb=mb, mh=mh, Lp=lp, LT=lt, Ln=ln,
                          W=woschni)
            values.update(zip(STEP_VALUE_NAMES, self.step_values[cylinder]))
            if self.wiebe_count == 2:
                values.update(zip(SECOND_TRACE_NAMES, second))
            values["used"] = used
            self.trace.append(("step", step, angle, values))

    # Burn state of the main function alone
    def _single_wiebe(self, cylinder, phi_next, active_next, log_exp, used):
        params = self.params[cylinder]
        xb_cur = self.xb[cylinder]
        if phi_next == params[PARAM_IVC]:
            self.burning[cylinder] = 0
            self.u[cylinder] = 0
            xb_cur = 0
        if self.armed[cylinder] and not self.burning[cylinder] and phi_next == self.soc[cylinder] and active_next:
            self.burning[cylinder] = 1
            self.armed[cylinder] = 0
            self.ignited[cylinder] = 1
            self.u[cylinder] = 0
            self.heat_burn[cylinder] = self.heat[cylinder]
        if self.burning[cylinder]:
            u = min(self.u[cylinder] + params[PARAM_WIEBE_RATE], U24_MAX)
            self.u[cylinder] = u
            xb_next = self._wiebe(u, params[PARAM_WIEBE_LOG_A], params[PARAM_WIEBE_M1], log_exp, used)
        else:
            xb_next = xb_cur
        return xb_cur, xb_next

    # Burn state of the main and the second function, combined into one mass fraction burned
    def _double_wiebe(self, cylinder, phi_next, active_next, log_exp, used):
        params = self.params[cylinder]
        log_a2, m1_2, rate2, share2 = self.second_params[cylinder]
        xb_cur = self.xb[cylinder]
        if phi_next == params[PARAM_IVC]:
            self.burning[cylinder] = 0
            self.u[cylinder] = 0
            self.burning2[cylinder] = 0
            self.u2[cylinder] = 0
            xb_cur = 0
        if self.armed[cylinder] and not self.burning[cylinder] and phi_next == self.soc[cylinder] and active_next:
            self.burning[cylinder] = 1
            self.armed[cylinder] = 0
            self.ignited[cylinder] = 1
            self.u[cylinder] = 0
            self.heat_burn[cylinder] = self.heat[cylinder]
        pilot_due = phi_next == self.soc2[cylinder] and active_next
        if self.armed2[cylinder] and not self.burning2[cylinder] and pilot_due:
            self.burning2[cylinder] = 1
            self.armed2[cylinder] = 0
            self.ignited2[cylinder] = 1
            self.u2[cylinder] = 0
            if not self.burning[cylinder]:
                self.heat_burn[cylinder] = self.heat2[cylinder]

        x1 = x2 = 0
        if self.burning[cylinder]:
            u = min(self.u[cylinder] + params[PARAM_WIEBE_RATE], U24_MAX)
            self.u[cylinder] = u
            x1 = self._wiebe(u, params[PARAM_WIEBE_LOG_A], params[PARAM_WIEBE_M1], log_exp, used)
        if self.burning2[cylinder]:
            u2 = min(self.u2[cylinder] + rate2, U24_MAX)
            self.u2[cylinder] = u2
            x2 = self._wiebe(u2, log_a2, m1_2, log_exp, used)

        # The main function burns its fraction of the charge that the pilot has left
        xp = (share2 * (x2 >> 6)) >> 12
        xb_next = x1 + ((((1 << 23) - x1) * xp) >> 17)
        second = (self.burning2[cylinder], self.u2[cylinder], x1, x2, xp, self.heat_burn[cylinder])
        return xb_cur, xb_next, second

    @staticmethod
    def _wiebe(u, log_a_word, m1, log_exp, used):
        if u == 0:
            return 0
        lu = log2_fixed(u, 22, log_exp, used)
        log_a = to_signed(log_a_word, 16)
        t = ssat(((m1 * lu) >> 9) + (log_a << 5), 24)
        y = exp2_fixed(t, 16, 24, log_exp, used)
        z = exp2_fixed(ssat(-(y << 1), 24), 23, 24, log_exp, used)
        return max((1 << 23) - z, 0)


# Register values from physical figures
def cylinder_registers(offset, ivc, evo, wiebe_a, wiebe_m, burn_steps, kernel, mass, gas_constant):
    """Per-cylinder register values r0..r8; wiebe_a is the natural-log Wiebe efficiency factor."""
    log_a = round(math.log2(wiebe_a / math.log(2.0)) * 2 ** 12)
    return [offset, ivc, evo, log_a & 0xFFFF, round((wiebe_m + 1.0) * 2 ** 9),
            round(2 ** 22 / burn_steps), round(kernel * 2 ** 16), min(round(2 ** 16 / (1.0 + kernel)), 0xFFFF),
            round(mass * gas_constant * 10.0 * 2 ** 16)]


def second_registers(wiebe_a, wiebe_m, burn_steps, share):
    """Registers r12..r15 of the second Wiebe function; share is the part of the charge it burns."""
    log_a = round(math.log2(wiebe_a / math.log(2.0)) * 2 ** 12)
    return [log_a & 0xFFFF, round((wiebe_m + 1.0) * 2 ** 9), min(round(2 ** 22 / burn_steps), 0x3FFFF),
            min(round(share * 2 ** 12), 0xFFF)]


def constant_registers(start_angle, start_pressure, wall_temperature, woschni_constant, gas_constant):
    return {
        ADDR_START_ANGLE: start_angle,
        ADDR_START_PRESSURE: round(start_pressure * 2 ** 22),
        ADDR_WALL_TEMPERATURE: round(wall_temperature * 2 ** 11),
        ADDR_WOSCHNI_CONSTANT: round(woschni_constant * 2 ** 17) & 0xFFFFFF,
        ADDR_GAS_CONSTANT_LOG: round(math.log2(gas_constant) * 2 ** 17) & 0xFFFFFF,
    }


def event_word(cylinder, soc, heat, pilot=False):
    return (cylinder << 28) | (int(pilot) << 27) | (soc << 12) | heat


# Case files
def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    if len(words) != count:
        raise ValueError(f"{path}: header says {count} words, file holds {len(words)}")
    return words


def write_hex(path, words):
    with open(path, "w") as handle:
        handle.write(f"{len(words):016x}\n")
        for word in words:
            handle.write(f"{word:016x}\n")


def apply_setup(model, setup_words):
    for word in setup_words:
        op = word >> 60
        address = (word >> 32) & 0xFFF
        data = word & MASK32
        if op == 1:
            model.write(address, data)
        elif op == 2:
            value = model.read(address)
            if value != data:
                raise ValueError(f"setup read of 0x{address:03x} gave 0x{value:08x}, expected 0x{data:08x}")
        else:
            raise ValueError(f"unknown setup op {op}")


def halt_word(start_angle, in_priming=False):
    return (STREAM_HALT << 60) | (HALT_IN_PRIMING if in_priming else 0) | start_angle


def halted_in_priming(stream_words, index):
    following = stream_words[index + 1] if index + 1 < len(stream_words) else 0
    return following >> 60 == STREAM_HALT and bool(following & HALT_IN_PRIMING)


def run_stream(model, stream_words):
    results = []
    waiting = None
    for index, word in enumerate(stream_words):
        kind = word >> 60
        if kind == STREAM_CRANK and halted_in_priming(stream_words, index):
            model.crank(word & MASK32, priming_only=True)
            waiting = word & MASK32
        elif kind == STREAM_CRANK:
            results.extend(model.crank(word & MASK32))
        elif kind == STREAM_EVENT:
            model.event(word & MASK32)
        elif kind == STREAM_HALT:
            model.restart(word & 0x1FFF)
            if waiting is not None:
                results.extend(model.crank(waiting))
                waiting = None
        else:
            raise ValueError(f"unknown stream kind {kind}")
    return results


# The revision that a case is written for, from the REVISION read of its setup
def setup_revision(setup_words):
    for word in setup_words:
        if word >> 60 == 2 and (word >> 32) & 0xFFF == ADDR_REVISION:
            for name, value in REVISIONS.items():
                if value == word & MASK32:
                    return name
    return "base"


def replay_case(case_dir, model=None):
    setup_words = read_hex(os.path.join(case_dir, "setup.hex"))
    model = model or CteModel(setup_revision(setup_words))
    apply_setup(model, setup_words)
    model.write(ADDR_CONTROL, 1)
    return model, run_stream(model, read_hex(os.path.join(case_dir, "stream.hex")))


def case_directory(name):
    if os.path.isdir(name):
        return name
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", name)


def format_trace(entry):
    kind, step, position, values = entry
    if kind == "result":
        return f"step {step} E={position} phi={values['phi']} active={values['active']} result={values['result']:016x}"
    if kind == "step":
        used = dict(zip(STEP_VALUE_NAMES, values["used"]))
        uses = f"  P used   (step {step}) " + " ".join(f"{name}={used[name]}" for name in STEP_VALUE_NAMES)
        names = STEP_TRACE_NAMES + tuple(name for name in SECOND_TRACE_NAMES if name in values)
        computed = f"  P next   (from E={position}) " + " ".join(f"{name}={values[name]}" for name in names)
        return "\n".join((uses, computed))
    return f"  sub {position} " + " ".join(f"{name}={value}" for name, value in values.items())


def main():
    parser = argparse.ArgumentParser(description="Templemore-CTE reference model")
    parser.add_argument("--trace", metavar="CASE", help="case name or directory to replay with a trace")
    parser.add_argument("--check", metavar="CASE", help="replay a case and compare with its expect.hex")
    parser.add_argument("--cylinder", type=int, default=0)
    parser.add_argument("--steps", default="0:4", help="step range A:B (B excluded)")
    args = parser.parse_args()

    if args.check:
        directory = case_directory(args.check)
        _, results = replay_case(directory)
        expected = read_hex(os.path.join(directory, "expect.hex"))
        mismatches = sum(1 for got, want in zip(results, expected) if got != want)
        print(f"{args.check}: {len(results)} results, {len(expected)} expected, {mismatches} mismatches")
        return 0 if mismatches == 0 and len(results) == len(expected) else 1

    if args.trace:
        first, _, last = args.steps.partition(":")
        model = CteModel(setup_revision(read_hex(os.path.join(case_directory(args.trace), "setup.hex"))))
        model.trace_cylinder = args.cylinder
        model.trace_steps = range(int(first or 0), int(last) if last else int(first or 0) + 1)
        replay_case(case_directory(args.trace), model)
        for entry in model.trace:
            print(format_trace(entry))
        return 0

    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
