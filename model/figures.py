# Expected figures

def samples_per_kclk(lines):
    # Count valid samples per 1000 clocks from each line's first to its last valid sample
    valid = 0
    clocks = 0
    for line in lines:
        flags = [sample_valid for _, sample_valid in line]
        first = flags.index(True)
        last = len(flags) - 1 - flags[::-1].index(True)
        valid += sum(flags[first:last + 1])
        clocks += line[last][0] - line[first][0] + 2
    return 1000 * valid // clocks


def expected_figures(lines):
    # Return the FIGURE values that do not depend on input timing, from (edge, valid) per line
    return {
        "samples_per_kclk": samples_per_kclk(lines),
        "missed_pulses": 0,
    }
