# Templemore-CTE table contents

import math

# Engine geometry (cm, cm3)
BORE = 8.6
STROKE = 8.6
ROD_LENGTH = 14.35
COMPRESSION_RATIO = 10.5
CRANK_RADIUS = STROKE / 2.0
PISTON_AREA = math.pi / 4.0 * BORE * BORE
DISPLACEMENT = PISTON_AREA * STROKE
CLEARANCE_VOLUME = DISPLACEMENT / (COMPRESSION_RATIO - 1.0)

GEOMETRY_ROWS = 512
SUB_STEP_ANGLE = 0.0125
PROPERTY_ROWS = 256
PROPERTY_ROW_KELVIN = 16.0
LOG_ROWS = 128
EXP_ROWS = 128


def row_angle(row):
    return row * 180.0 / GEOMETRY_ROWS


def piston_travel(angle):
    theta = math.radians(angle)
    radius = CRANK_RADIUS
    return (radius * (1.0 - math.cos(theta)) + ROD_LENGTH
            - math.sqrt(ROD_LENGTH ** 2 - (radius * math.sin(theta)) ** 2))


def volume(angle):
    return CLEARANCE_VOLUME + PISTON_AREA * piston_travel(angle)


def volume_slope(angle):
    """dV/d(angle) in cm3 per degree, negative on the compression half."""
    theta = math.radians(angle)
    radius = CRANK_RADIUS
    sine = math.sin(theta)
    travel_slope = radius * sine * (
        1.0 + radius * math.cos(theta) / math.sqrt(ROD_LENGTH ** 2 - (radius * sine) ** 2))
    return PISTON_AREA * travel_slope * math.pi / 180.0


# Specific heat fits in J/(g K), valid from 250 K to 3000 K and held flat outside.
# Unburned mixture: cp = 0.95 + 2.2e-4 (T - 300). Burned gas: cp = 1.10 + 1.6e-4 (T - 300).
def _clamp_temperature(temperature):
    return min(max(temperature, 250.0), 3000.0)


def cp_unburned(temperature):
    return 0.95 + 2.2e-4 * (_clamp_temperature(temperature) - 300.0)


def cp_burned(temperature):
    return 1.10 + 1.6e-4 * (_clamp_temperature(temperature) - 300.0)


CP_BY_ZONE = (cp_unburned, cp_burned)


def _signed_field(value, width):
    limit = 1 << (width - 1)
    if not -limit <= value < limit:
        raise ValueError(f"{value} does not fit a signed {width}-bit field")
    return value & ((1 << width) - 1)


def _unsigned_field(value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit an unsigned {width}-bit field")
    return value


def geometry_words():
    words = []
    for row in range(GEOMETRY_ROWS):
        angle = row_angle(row)
        inverse = 1.0 / volume(angle)
        inverse_next = 1.0 / volume(row_angle(row + 1))
        base = round(inverse * 2 ** 29)
        slope = round((inverse_next - inverse) * 2 ** 25)
        delta_volume = round(volume_slope(angle) * SUB_STEP_ANGLE * 2 ** 27)
        words.append((_unsigned_field(base, 24) << 40)
                     | (_signed_field(slope, 16) << 24)
                     | _signed_field(delta_volume, 24))

    # Row 0 also serves as the end point of row 511, at 180 degrees, so its dV must be zero
    if words[0] & 0xFFFFFF:
        raise ValueError("dV of geometry row 0 is not zero")
    return words


def property_words():
    words = []
    for cp in CP_BY_ZONE:
        bases = [round(2 ** 17 / cp(row * PROPERTY_ROW_KELVIN)) for row in range(PROPERTY_ROWS + 1)]
        for row in range(PROPERTY_ROWS):
            slope = bases[row + 1] - bases[row]
            words.append((_unsigned_field(bases[row], 18) << 46)
                         | (_signed_field(slope, 16) << 30))
    return words


def log_exp_words():
    words = []
    for index in range(LOG_ROWS):
        low = math.log2(1.0 + index / LOG_ROWS)
        high = math.log2(1.0 + (index + 1) / LOG_ROWS)
        base = round(low * 2 ** 24)
        slope = round((high - low) * 2 ** 24)
        words.append((_unsigned_field(base, 24) << 40) | (_unsigned_field(slope, 18) << 22))
    for index in range(EXP_ROWS):
        low = 2.0 ** (index / EXP_ROWS)
        high = 2.0 ** ((index + 1) / EXP_ROWS)
        base = round(low * 2 ** 23)
        slope = round((high - low) * 2 ** 23)
        words.append((_unsigned_field(base, 24) << 40) | (_unsigned_field(slope, 18) << 22))
    return words


if __name__ == "__main__":
    geometry = geometry_words()
    properties = property_words()
    log_exp = log_exp_words()
    print(f"displacement {DISPLACEMENT:.2f} cm3, clearance {CLEARANCE_VOLUME:.3f} cm3")
    print(f"geometry {len(geometry)} rows, property {len(properties)} rows, log/exp {len(log_exp)} rows")
