PWM_PERIOD = 2874
PWM_DEADTIME = 23

# Encoder levels (a, b) by position modulo 4. Counting up, A leads B.
QUADRATURE = [(0, 0), (1, 0), (1, 1), (0, 1)]


def pwm_on_cycles(duty, period=PWM_PERIOD, deadtime=PWM_DEADTIME):
    """High-side and low-side on-cycles in one period of a steady duty."""
    cycles = period + 1
    if duty <= 0:
        return 0, cycles
    if duty >= cycles:
        return cycles, 0
    return max(0, duty - deadtime), max(0, cycles - duty - deadtime)


def pwm_phase(duties, period=PWM_PERIOD, deadtime=PWM_DEADTIME, first_duty=0):
    """Cycle-by-cycle (high, low) outputs of one phase over len(duties) periods.

    duties[k] is the shadow value in force during period k. An output turns on
    in the cycle after its raw state has held for deadtime cycles, which gives
    duty - deadtime high cycles in a steady period.
    """
    states = []
    raw_before = 1 if first_duty > period else 0
    held = deadtime
    for duty in duties:
        for count in range(period + 1):
            raw = 1 if count < duty else 0
            held = held + 1 if raw == raw_before else 1
            raw_before = raw
            on = held > deadtime
            states.append((raw & on, (1 - raw) & on))
    return states


def pulse_widths(states):
    """High-side and low-side on-cycle totals of a list of (high, low) states."""
    return sum(s[0] for s in states), sum(s[1] for s in states)


def quadrature(start, end):
    """Encoder levels (a, b) after each step from position start to end."""
    step = 1 if end >= start else -1
    return [QUADRATURE[position % 4] for position in range(start + step, end + step, step)]


def adc_lane_bits(word):
    """The 32 bits of one lane in a frame: channel A (bits 15:0) first, then
    channel B (bits 31:16), each most significant bit first."""
    channel_a = word & 0xFFFF
    channel_b = (word >> 16) & 0xFFFF
    return [(channel_a >> (15 - i)) & 1 for i in range(16)] + [(channel_b >> (15 - i)) & 1 for i in range(16)]


def adc_frame_bits(lanes):
    """adc_sdo[4:0] for each of the 32 bit times of a frame of five lane words."""
    columns = [adc_lane_bits(word) for word in lanes]
    return [sum(columns[lane][time] << lane for lane in range(len(lanes))) for time in range(32)]
