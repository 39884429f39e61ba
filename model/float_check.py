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
KERNEL = 0.01
WIEBE_A = 6.9
WIEBE_M = 2.0
BURN_STEPS = 400
MASS = 0.55
GAS_CONSTANT = 0.287

# Woschni constant in the log2 domain. At -13 the wall takes about 4 % of the fuel heat over
# the cycle, the figure asked of this check. The run prints the fraction it measured.
WOSCHNI_CONSTANT = -13.0

# Woschni exponents as the datapath applies them (pressure, temperature, speed)
EXPONENT_PRESSURE = 205 / 256
EXPONENT_TEMPERATURE = 136 / 256
EXPONENT_SPEED = 51 / 256

PRESSURE_BOUND = 0.01
TEMPERATURE_BOUND = 0.02


class FloatCylinder:
    def __init__(self):
        self.log2_a = math.log2(WIEBE_A / math.log(2.0))
        self.gas_mass = MASS * GAS_CONSTANT * 10.0
        self.pressure = START_PRESSURE
        self.dp_prev = 0.0
        self.unburned = UNBURNED_START
        self.burned = BURNED_START
        self.values = dict(f=0.0, fqL=0.0, mRu=0.0, mRb=0.0, wb=0.0, hAm=0.0, rRp=0.0)
        self.burning = False
        self.armed = True
        self.u = 0.0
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

    def step(self, phi, phi_next, rpm):
        values = self.values
        active = self.active(phi)
        tu0, tb0, p0k = (self.unburned, self.burned, self.pressure) if active else (
            UNBURNED_START, BURNED_START, self.pressure)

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
            steps = []
            for zone, temperature in enumerate((self.unburned, self.burned)):
                s = temperature * rdl - values["hAm"] * (temperature - WALL_TEMPERATURE)
                if zone:
                    s += values["fqL"]
                steps.append(s / tables.CP_BY_ZONE[zone](temperature))
            mix = values["f"] * (self.unburned - self.burned)
            self.wall_heat += values["hAm"] / GAS_CONSTANT / 10.0 * (
                values["mRu"] * (self.unburned - WALL_TEMPERATURE)
                + values["mRb"] * (self.burned - WALL_TEMPERATURE))
            self.fuel_heat += values["fqL"] * values["mRb"] / GAS_CONSTANT / 10.0
            self.unburned += steps[0]
            self.burned += steps[1] + mix
            total = values["mRu"] * steps[0] + values["mRb"] * steps[1] - self.pressure * delta_volume
            self.work += self.pressure * delta_volume / 10.0
            increment = inverse_volume * total
            self.pressure += increment
            self.dp_prev = increment

        # Compute the next step's values
        tm0 = tu0 + values["wb"] * (tb0 - tu0)
        xb_cur = self.xb
        if phi_next == IVC:
            self.burning, self.u, xb_cur = False, 0.0, 0.0
        if self.armed and phi_next == SOC and self.active(phi_next):
            self.burning, self.armed, self.u, self.heat_burn = True, False, 0.0, HEAT
        if self.burning:
            self.u = min(self.u + 1.0 / BURN_STEPS, 4.0)
            xb_next = self.wiebe(self.u)
        else:
            xb_next = xb_cur
        dxb = max(xb_next - xb_cur, 0.0)
        mb = xb_cur + KERNEL
        f = dxb / mb / 8.0
        woschni = (WOSCHNI_CONSTANT + EXPONENT_PRESSURE * math.log2(p0k)
                   - EXPONENT_TEMPERATURE * math.log2(tm0) - EXPONENT_SPEED * math.log2(rpm))
        self.values = dict(f=f, fqL=f * self.heat_burn, mRu=self.gas_mass * (1.0 - xb_cur),
                           mRb=self.gas_mass * mb, wb=mb / (1.0 + KERNEL), hAm=2.0 ** woschni,
                           rRp=GAS_CONSTANT / p0k)
        self.xb = xb_next


def build_fixed_model():
    model = cm.CteModel()
    for lane in range(cm.LANES):
        model.load_table(lane, cm.TABLE_PROPERTY, tables.property_words())
        model.load_table(lane, cm.TABLE_GEOMETRY, tables.geometry_words())
        model.load_table(lane, cm.TABLE_LOG_EXP, tables.log_exp_words())
    constants = cm.constant_registers(START_ANGLE, START_PRESSURE, WALL_TEMPERATURE,
                                      WOSCHNI_CONSTANT, GAS_CONSTANT)
    for address, value in constants.items():
        model.write(address, value)

    # Set up cylinder 0 only, since the others keep an empty window (IVC = EVO = 0)
    registers = cm.cylinder_registers(0, IVC, EVO, WIEBE_A, WIEBE_M, BURN_STEPS, KERNEL, MASS, GAS_CONSTANT)
    for index, value in enumerate(registers):
        model.write(cm.ADDR_PARAMS + index, value)
    for table, start in ((cm.TABLE_UNBURNED, UNBURNED_START), (cm.TABLE_BURNED, BURNED_START)):
        word = round(start * 2 ** 19)
        model.load_table(0, table, [word, word])
    model.event(cm.event_word(0, SOC, HEAT))
    model.write(cm.ADDR_CONTROL, 1)
    return model


def summary(name, fixed, floating, angles, unit, scale=1.0):
    differences = [a - b for a, b in zip(fixed, floating)]
    where = max(range(len(differences)), key=lambda index: abs(differences[index]))
    rms = math.sqrt(sum(value * value for value in differences) / len(differences))
    print(f"  {name:<11} largest {differences[where] * scale:+10.4f} {unit:<6} at phi {angles[where]:4d}"
          f"   rms {rms * scale:9.4f} {unit}")


def main():
    started = time.time()
    model = build_fixed_model()
    floating = FloatCylinder()
    series = {key: ([], []) for key in ("pressure", "unburned", "burned", "f")}
    angles = []
    print(f"running {STEPS} steps of cylinder 0 from engine angle {START_ANGLE}")
    for step in range(STEPS):
        angle = (START_ANGLE + step) % cm.STEPS_PER_CYCLE
        phi_next = (angle + 1) % cm.STEPS_PER_CYCLE
        active = FloatCylinder.active(angle)
        used_f = floating.values["f"]
        fixed_f = model.step_values[0][0] / 2 ** 18
        model.crank(RPM)
        floating.step(angle, phi_next, RPM)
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
        if step % 900 == 0:
            print(f"  step {step:5d} phi {angle:5d}  p {model.pressure[0] / 2 ** 22:8.3f} / "
                  f"{floating.pressure:8.3f} bar")

    print(f"compared {len(series['pressure'][0])} active steps, {time.time() - started:.1f} s")
    print("difference, fixed point minus floating point, over the active window:")
    summary("pressure", *series["pressure"], angles, "bar")
    summary("unburned T", *series["unburned"], angles, "K")
    summary("burned T", *series["burned"], angles, "K")
    summary("f", *series["f"], angles, "1e-6", 1e6)

    # Compare peaks
    failures = []
    print("peaks (fixed point, floating point, relative difference):")
    for key, unit, bound in (("pressure", "bar", PRESSURE_BOUND), ("unburned", "K", TEMPERATURE_BOUND),
                             ("burned", "K", TEMPERATURE_BOUND), ("f", "", None)):
        fixed_peak, float_peak = max(series[key][0]), max(series[key][1])
        relative = (fixed_peak - float_peak) / float_peak
        print(f"  {key:<9} {fixed_peak:12.6g} {float_peak:12.6g} {unit:<4} {relative * 100:+.3f} %")
        if bound is not None and abs(relative) > bound:
            failures.append(f"peak {key} differs by {relative * 100:+.3f} %, bound {bound * 100:.0f} %")
    for key in ("unburned", "burned"):
        largest = max(abs(a - b) for a, b in zip(*series[key]))
        peak = max(series[key][1])
        if largest > TEMPERATURE_BOUND * peak:
            failures.append(f"{key} temperature differs by up to {largest:.2f} K, bound "
                            f"{TEMPERATURE_BOUND * 100:.0f} % of its peak {peak:.1f} K")

    fuel = MASS * HEAT
    print(f"floating point energy: fuel {fuel:.1f} J, released {floating.fuel_heat:.1f} J, "
          f"wall {floating.wall_heat:.1f} J ({floating.wall_heat / fuel * 100:.2f} % of fuel), "
          f"work {floating.work:.1f} J")

    if failures:
        for failure in failures:
            print("FAIL:", failure)
        return 1
    print(f"PASS: peak pressure within {PRESSURE_BOUND * 100:.0f} %, zone temperatures within "
          f"{TEMPERATURE_BOUND * 100:.0f} % of their peaks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
