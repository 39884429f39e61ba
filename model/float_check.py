#!/usr/bin/env python3
# Fixed-point against floating-point check

import math
import sys
import time

import cte_model as cm
import tables

RPM = 3000
START_ANGLE = 5000
STEPS = cm.STEPS_PER_CYCLE
IVC = 5800
EVO = 1300
SOC = 7100
HEAT = 2700
START_PRESSURE = 1.0
UNBURNED_START = 330.0
BURNED_START = 1800.0
WALL_TEMPERATURE = 450.0
KERNELS = (0.01, 0.001)
WIEBE_A = 6.9
WIEBE_M = 2.0
BURN_STEPS = 400
MASS = 0.55
GAS_CONSTANT = 0.287

# Pilot injection of the diesel revision. Its burn overlaps the start of the main burn, so the
# heat of the combined burn switches from the pilot's to the main event's during the pilot burn.
PILOT_SOC = 6950
PILOT_HEAT = 2600
PILOT_SHARE = 0.12
PILOT_WIEBE_A = 6.9
PILOT_WIEBE_M = 1.0
PILOT_BURN_STEPS = 200

# Woschni constant in the log2 domain. At -13 the wall takes about 4 % of the fuel heat over
# the cycle, the figure asked of this check. The run prints the fraction it measured.
WOSCHNI_CONSTANT = -13.0

# Woschni exponents as the datapath applies them (pressure, temperature, speed)
EXPONENT_PRESSURE = 205 / 256
EXPONENT_TEMPERATURE = 136 / 256
EXPONENT_SPEED = 51 / 256

# Pressure at its peak and at every step of the cycle, relative to the floating-point pressure there
PRESSURE_BOUND = 0.01
TEMPERATURE_BOUND = 0.02

# Mass fraction burned by each Wiebe function, as a share of what that function burns when complete
BURNED_BOUND = 0.01

# Burned mass added in one step, as a ratio of the mass the step starts with
GROWTH_RATIOS = (0.01, 0.1, 0.5, 1.0)
GROWTH_BOUND = 0.05

# A run started in compression, compared over its first steps
FIRST_STEP_ANGLE = 6600
FIRST_STEP_COUNT = 3
FIRST_STEP_BOUND = 0.001


class FloatCylinder:
    def __init__(self, kernel, pilot=False, fired=True):
        self.kernel = kernel
        self.pilot = pilot
        self.log2_a = math.log2(WIEBE_A / math.log(2.0))
        self.log2_a2 = math.log2(PILOT_WIEBE_A / math.log(2.0))
        self.gas_mass = MASS * GAS_CONSTANT * 10.0
        self.pressure = START_PRESSURE
        self.dp_prev = 0.0
        self.unburned = UNBURNED_START
        self.burned = BURNED_START
        self.values = dict(mb=0.0, dxb=0.0, xb=0.0, wb=0.0, hAm=0.0, rRp=0.0)
        self.burning = False
        self.armed = fired
        self.u = 0.0
        self.burning2 = False
        self.armed2 = pilot and fired
        self.u2 = 0.0
        self.x1 = 0.0
        self.xp = 0.0
        self.xb = 0.0
        self.heat_burn = 0.0
        self.fuel_heat = 0.0
        self.wall_heat = 0.0
        self.work = 0.0

    @staticmethod
    def active(phi):
        return (phi - IVC) % cm.STEPS_PER_CYCLE < (EVO - IVC) % cm.STEPS_PER_CYCLE

    def wiebe(self, u):
        return 1.0 - 2.0 ** (-2.0 ** self.log2_a * u ** (WIEBE_M + 1.0))

    def wiebe2(self, u):
        return 1.0 - 2.0 ** (-2.0 ** self.log2_a2 * u ** (PILOT_WIEBE_M + 1.0))

    def step(self, phi, phi_next, rpm):
        values = self.values
        active = self.active(phi)
        tu0, tb0, p0k = self.start_words(phi)

        # Integrate the sub-steps
        for sub in range(cm.SUB_STEPS):
            if not active:
                self.unburned, self.burned = UNBURNED_START, BURNED_START
                self.pressure, self.dp_prev = START_PRESSURE, 0.0
                continue
            angle = (8 * phi + sub) * tables.SUB_STEP_ANGLE
            inverse_volume = 1.0 / tables.volume(angle)
            delta_volume = tables.volume_slope(angle) * tables.SUB_STEP_ANGLE
            rdl = self.dp_prev * values["rRp"]

            # Take both zone masses at the middle of the sub-step
            burned_mass = values["mb"] + (sub + 0.5) * values["dxb"] / 8.0
            unburned_mass = 1.0 - values["xb"] - (sub + 0.5) * values["dxb"] / 8.0
            f = values["dxb"] / 8.0 / burned_mass if burned_mass > 0.0 else 0.0
            mRu = self.gas_mass * unburned_mass
            mRb = self.gas_mass * burned_mass
            steps = []
            for zone, temperature in enumerate((self.unburned, self.burned)):
                s = temperature * rdl - values["hAm"] * (temperature - WALL_TEMPERATURE)
                if zone:
                    s += f * self.heat_burn
                steps.append(s / tables.CP_BY_ZONE[zone](temperature))
            mix = f * (self.unburned - self.burned)
            self.wall_heat += values["hAm"] / GAS_CONSTANT / 10.0 * (
                mRu * (self.unburned - WALL_TEMPERATURE) + mRb * (self.burned - WALL_TEMPERATURE))
            self.fuel_heat += f * self.heat_burn * mRb / GAS_CONSTANT / 10.0
            self.unburned += steps[0]
            self.burned += steps[1] + mix
            total = mRu * steps[0] + mRb * steps[1] - self.pressure * delta_volume
            self.work += self.pressure * delta_volume / 10.0
            increment = inverse_volume * total
            self.pressure += increment
            self.dp_prev = increment

        self.per_step(tu0, tb0, p0k, phi_next, rpm)

    def start_words(self, phi):
        if self.active(phi):
            return self.unburned, self.burned, self.pressure
        return UNBURNED_START, BURNED_START, self.pressure

    # Compute the next step's values from the words and pressure a step started with
    def per_step(self, tu0, tb0, p0k, phi_next, rpm):
        values = self.values
        tm0 = tu0 + values["wb"] * (tb0 - tu0)
        xb_cur = self.xb
        if phi_next == IVC:
            self.burning, self.u, xb_cur = False, 0.0, 0.0
            self.burning2, self.u2 = False, 0.0
        if self.armed and phi_next == SOC and self.active(phi_next):
            self.burning, self.armed, self.u, self.heat_burn = True, False, 0.0, HEAT
        if self.armed2 and phi_next == PILOT_SOC and self.active(phi_next):
            self.burning2, self.armed2, self.u2 = True, False, 0.0
            if not self.burning:
                self.heat_burn = PILOT_HEAT
        self.x1 = self.xp = 0.0
        if self.burning:
            self.u = min(self.u + 1.0 / BURN_STEPS, 4.0)
            self.x1 = self.wiebe(self.u)
        if self.burning2:
            self.u2 = min(self.u2 + 1.0 / PILOT_BURN_STEPS, 4.0)
            self.xp = PILOT_SHARE * self.wiebe2(self.u2)

        # Without a pilot a cylinder that is not burning has burned nothing, as in the base revision
        if self.pilot:
            xb_next = self.xp + (1.0 - self.xp) * self.x1
        elif self.burning:
            xb_next = self.x1
        else:
            xb_next = xb_cur
        dxb = max(xb_next - xb_cur, 0.0)
        mb = xb_cur + self.kernel
        woschni = (WOSCHNI_CONSTANT + EXPONENT_PRESSURE * math.log2(p0k)
                   - EXPONENT_TEMPERATURE * math.log2(tm0) - EXPONENT_SPEED * math.log2(rpm))
        self.values = dict(mb=mb, dxb=dxb, xb=xb_cur, wb=mb / (1.0 + self.kernel), hAm=2.0 ** woschni,
                           rRp=GAS_CONSTANT / p0k)
        self.xb = xb_next


def build_fixed_model(kernel, prime=True, pilot=False, fired=True):
    model = cm.CteModel("diesel" if pilot else "base")
    model.prime_first_step = prime
    for lane in range(cm.LANES):
        model.load_table(lane, cm.TABLE_PROPERTY, tables.property_words())
        model.load_table(lane, cm.TABLE_GEOMETRY, tables.geometry_words())
        model.load_table(lane, cm.TABLE_LOG_EXP, tables.log_exp_words())
    constants = cm.constant_registers(START_ANGLE, START_PRESSURE, WALL_TEMPERATURE,
                                      WOSCHNI_CONSTANT, GAS_CONSTANT)
    for address, value in constants.items():
        model.write(address, value)

    # Set up cylinder 0 only, since the others keep an empty window (IVC = EVO = 0)
    registers = cm.cylinder_registers(0, IVC, EVO, WIEBE_A, WIEBE_M, BURN_STEPS, kernel, MASS, GAS_CONSTANT)
    for index, value in enumerate(registers):
        model.write(cm.ADDR_PARAMS + index, value)
    model.write(cm.ADDR_PARAMS + cm.PARAM_PRESSURE, round(START_PRESSURE * 2 ** 22))
    for table, start in ((cm.TABLE_UNBURNED, UNBURNED_START), (cm.TABLE_BURNED, BURNED_START)):
        word = round(start * 2 ** 19)
        model.load_table(0, table, [word, word])
    if pilot:
        second = cm.second_registers(PILOT_WIEBE_A, PILOT_WIEBE_M, PILOT_BURN_STEPS, PILOT_SHARE)
        for index, value in enumerate(second):
            model.write(cm.ADDR_PARAMS + cm.SECOND_PARAM_FIRST + index, value)
        if fired:
            model.event(cm.event_word(0, PILOT_SOC, PILOT_HEAT, pilot=True))
    if fired:
        model.event(cm.event_word(0, SOC, HEAT))
    model.write(cm.ADDR_CONTROL, 1)
    return model


# Mass fractions burned by the main and the second function of cylinder 0, and combined
def fixed_burned(model):
    log_exp = model.decoded[0][cm.TABLE_LOG_EXP]
    used = set()
    params = model.params[0]
    x1 = 0
    if model.burning[0]:
        x1 = cm.CteModel._wiebe(model.u[0], params[cm.PARAM_WIEBE_LOG_A], params[cm.PARAM_WIEBE_M1], log_exp, used)
    xp = 0
    if model.wiebe_count == 2 and model.burning2[0]:
        log_a2, m1_2, _, share2 = model.second_params[0]
        x2 = cm.CteModel._wiebe(model.u2[0], log_a2, m1_2, log_exp, used)
        xp = (share2 * (x2 >> 6)) >> 12
    return x1 / 2 ** 23, xp / 2 ** 17, model.xb[0] / 2 ** 23


def summary(name, fixed, floating, angles, unit, scale=1.0):
    differences = [a - b for a, b in zip(fixed, floating)]
    where = max(range(len(differences)), key=lambda index: abs(differences[index]))
    rms = math.sqrt(sum(value * value for value in differences) / len(differences))
    print(f"  {name:<11} largest {differences[where] * scale:+10.4f} {unit:<6} at phi {angles[where]:4d}"
          f"   rms {rms * scale:9.4f} {unit}")


# Compare a whole engine cycle of cylinder 0 with the floating-point reference
def compare_cycle(kernel, pilot=False, fired=True):
    started = time.time()
    model = build_fixed_model(kernel, pilot=pilot, fired=fired)
    floating = FloatCylinder(kernel, pilot, fired)
    series = {key: ([], []) for key in ("pressure", "unburned", "burned", "f", "main", "pilot", "combined")}
    angles = []
    cycle = []
    label = f"kernel {kernel * 100:g} %" + (", pilot and main" if pilot else "") + ("" if fired else ", motored")
    print(f"running {STEPS} steps of cylinder 0 from engine angle {START_ANGLE}, {label}"
          + (f" ({model.revision} revision)" if pilot else ""))
    floating.per_step(*floating.start_words(START_ANGLE - 1), START_ANGLE, RPM)
    for step in range(STEPS):
        angle = (START_ANGLE + step) % cm.STEPS_PER_CYCLE
        phi_next = (angle + 1) % cm.STEPS_PER_CYCLE
        active = FloatCylinder.active(angle)
        values = floating.values
        used_f = values["dxb"] / 8.0 / (values["mb"] + values["dxb"] / 2.0)
        model.crank(RPM)
        fixed_f = model.step_values[0][0] / 2 ** 18 if step == 0 else next_f
        next_f = model.step_values[0][0] / 2 ** 18
        floating.step(angle, phi_next, RPM)
        cycle.append((angle, model.pressure[0] / 2 ** 22, floating.pressure))
        if not active:
            continue
        angles.append(angle)
        series["pressure"][0].append(model.pressure[0] / 2 ** 22)
        series["pressure"][1].append(floating.pressure)
        series["unburned"][0].append(model.memory[0][cm.TABLE_UNBURNED][0] / 2 ** 19)
        series["unburned"][1].append(floating.unburned)
        series["burned"][0].append(model.memory[0][cm.TABLE_BURNED][0] / 2 ** 19)
        series["burned"][1].append(floating.burned)
        series["f"][0].append(fixed_f)
        series["f"][1].append(used_f)
        for key, fixed_value, float_value in zip(("main", "pilot", "combined"), fixed_burned(model),
                                                 (floating.x1, floating.xp, floating.xb)):
            series[key][0].append(fixed_value)
            series[key][1].append(float_value)
        if step % 900 == 0:
            print(f"  step {step:5d} phi {angle:5d}  p {model.pressure[0] / 2 ** 22:8.3f} / "
                  f"{floating.pressure:8.3f} bar")

    print(f"compared {len(series['pressure'][0])} active steps, {time.time() - started:.1f} s")
    print("difference, fixed point minus floating point, over the active window:")
    summary("pressure", *series["pressure"], angles, "bar")
    summary("unburned T", *series["unburned"], angles, "K")
    summary("burned T", *series["burned"], angles, "K")
    summary("f", *series["f"], angles, "1e-6", 1e6)
    failures = []

    # Compare the mass fraction that each Wiebe function has burned, in % of the charge
    if pilot:
        for key, complete in (("main", 1.0), ("pilot", PILOT_SHARE), ("combined", 1.0)):
            summary(f"{key} xb", *series[key], angles, "%", 100.0)
        print("burned by each function at the end of the window (fixed point, floating point, difference "
              "as a share of its complete burn):")
        for key, complete in (("main", 1.0), ("pilot", PILOT_SHARE), ("combined", 1.0)):
            fixed_end, float_end = series[key][0][-1], series[key][1][-1]
            largest = max(abs(a - b) for a, b in zip(*series[key]))
            ending = (fixed_end - float_end) / complete
            print(f"  {key:<9} {fixed_end:12.6f} {float_end:12.6f}  end {ending * 100:+.3f} %"
                  f"  largest {largest / complete * 100:.3f} %")
            if largest > BURNED_BOUND * complete:
                failures.append(f"{label}: {key} burned fraction differs by up to {largest / complete * 100:.3f} % "
                                f"of its complete burn, bound {BURNED_BOUND * 100:.0f} %")

    # Compare peaks
    print("peaks (fixed point, floating point, relative difference):")
    for key, unit, bound in (("pressure", "bar", PRESSURE_BOUND), ("unburned", "K", TEMPERATURE_BOUND),
                             ("burned", "K", TEMPERATURE_BOUND), ("f", "", None)):
        fixed_peak, float_peak = max(series[key][0]), max(series[key][1])
        if float_peak == 0.0:
            continue
        relative = (fixed_peak - float_peak) / float_peak
        print(f"  {key:<9} {fixed_peak:12.6g} {float_peak:12.6g} {unit:<4} {relative * 100:+.3f} %")
        if bound is not None and abs(relative) > bound:
            failures.append(f"{label}: peak {key} differs by {relative * 100:+.3f} %, "
                            f"bound {bound * 100:.0f} %")
    for key in ("unburned", "burned"):
        largest = max(abs(a - b) for a, b in zip(*series[key]))
        peak = max(series[key][1])
        if largest > TEMPERATURE_BOUND * peak:
            failures.append(f"{label}: {key} temperature differs by up to {largest:.2f} K, "
                            f"bound {TEMPERATURE_BOUND * 100:.0f} % of its peak {peak:.1f} K")

    # Hold the pressure at every step of the cycle, not only at its peak
    worst_angle, worst_fixed, worst_float = max(cycle, key=lambda entry: abs(entry[1] / entry[2] - 1.0))
    worst = worst_fixed / worst_float - 1.0
    print(f"pressure along the cycle: largest deviation {worst * 100:+.3f} % at phi {worst_angle}, "
          f"{worst_fixed:.3f} against {worst_float:.3f} bar")
    if abs(worst) > PRESSURE_BOUND:
        failures.append(f"{label}: pressure at phi {worst_angle} differs by {worst * 100:+.3f} %, "
                        f"bound {PRESSURE_BOUND * 100:.0f} %")

    if fired:
        fuel = MASS * HEAT
        print(f"floating point energy: fuel {fuel:.1f} J, released {floating.fuel_heat:.1f} J, "
              f"wall {floating.wall_heat:.1f} J ({floating.wall_heat / fuel * 100:.2f} % of fuel), "
              f"work {floating.work:.1f} J")
    return failures


# Heat a burned zone that grows by a ratio r of its mass within one step. Over the eight
# sub-steps the specific heat release must add up to ln(1 + r), as the mass grows.
def check_growing_zone():
    log_exp = [cm.decode_log_exp(word) for word in tables.log_exp_words()]
    used = set()
    start_mass = 1 << 16
    failures = []
    print("burned zone growing within one step (specific heat release over the step, per unit of qL):")
    for ratio in GROWTH_RATIOS:
        burned = round(ratio * start_mass)
        middle = start_mass + (burned >> 1)
        exponent = (cm.log2_fixed(burned, 23, log_exp, used) - cm.log2_fixed(middle, 23, log_exp, used)
                    - (3 << 17))
        fraction = cm.exp2_fixed(cm.ssat(exponent, 24), 18, 18, log_exp, used)
        release = 8 * fraction / 2 ** 18
        exact = math.log1p(ratio)
        relative = release / exact - 1.0
        print(f"  r {ratio:5.2f}  datapath {release:.5f}  exact {exact:.5f}  {relative * 100:+.2f} %")
        if abs(relative) > GROWTH_BOUND:
            failures.append(f"growth ratio {ratio}: heat release differs by {relative * 100:+.2f} %, "
                            f"bound {GROWTH_BOUND * 100:.0f} %")
    return failures


# Start a run in the middle of compression from the state that a longer run reached there.
# Its first results must match the longer run's, which the per-step pass ahead of the first
# step provides: without it the first step has no masses and weights.
def check_first_step(prime=True):
    continuing = build_fixed_model(KERNELS[0])
    for _ in range(FIRST_STEP_ANGLE - START_ANGLE):
        continuing.crank(RPM)
    unburned = continuing.memory[0][cm.TABLE_UNBURNED][0]
    burned = continuing.memory[0][cm.TABLE_BURNED][0]
    pressure = continuing.pressure[0]
    expected = [continuing.crank(RPM)[0] for _ in range(FIRST_STEP_COUNT)]

    fresh = build_fixed_model(KERNELS[0], prime)
    fresh.write(cm.ADDR_CONTROL, 0)
    fresh.write(cm.ADDR_START_ANGLE, FIRST_STEP_ANGLE)
    fresh.load_table(0, cm.TABLE_UNBURNED, [unburned, round(UNBURNED_START * 2 ** 19)])
    fresh.load_table(0, cm.TABLE_BURNED, [burned, round(BURNED_START * 2 ** 19)])
    fresh.write(cm.ADDR_PARAMS + cm.PARAM_PRESSURE, pressure)
    fresh.write(cm.ADDR_CONTROL, 1)
    got = [fresh.crank(RPM)[0] for _ in range(FIRST_STEP_COUNT)]

    failures = []
    print(f"run started at phi {FIRST_STEP_ANGLE} against a run passing through it (result fields):")
    for step, (want, have) in enumerate(zip(expected, got)):
        for name, shift, width in (("pressure", 40, 20), ("mean temperature", 24, 16)):
            reference = (want >> shift) & ((1 << width) - 1)
            value = (have >> shift) & ((1 << width) - 1)
            relative = (value - reference) / reference
            print(f"  step {step}  {name:<16} {value:7d} against {reference:7d}  {relative * 100:+.3f} %")
            if abs(relative) > FIRST_STEP_BOUND:
                failures.append(f"first steps: {name} of step {step} differs by {relative * 100:+.3f} %, "
                                f"bound {FIRST_STEP_BOUND * 100:.1f} %")
    return failures


def main():
    failures = check_growing_zone()
    failures += check_first_step()
    failures += compare_cycle(KERNELS[0], fired=False)
    for kernel in KERNELS:
        failures += compare_cycle(kernel)
    for kernel in KERNELS:
        failures += compare_cycle(kernel, pilot=True)

    if failures:
        for failure in failures:
            print("FAIL:", failure)
        return 1
    print(f"PASS: pressure within {PRESSURE_BOUND * 100:.0f} % at its peak and at every step, zone temperatures within "
          f"{TEMPERATURE_BOUND * 100:.0f} % of their peaks, burned fraction of each Wiebe function within "
          f"{BURNED_BOUND * 100:.0f} % of its complete burn, growing zone within {GROWTH_BOUND * 100:.0f} %, "
          f"first steps of a run within {FIRST_STEP_BOUND * 100:.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
