# ===========================================================================
# latency.py : pipeline latencies and isolated-task cycle counts
# ===========================================================================

import math

# Pipeline latencies of the plan's Section 5.1, in clk cycles
C_CNT = 23
C_AGG = 25
C_MRG = 75
C_EMPTY = 10

# A lone last result waits for the end marker to show that it has no partner
ODD_RESULTS = 2

# Read latency up to which every operation holds full rate
L_MAX = 80

# Stand-ins used only to estimate when tasks finish, for dispatch predictions
ESTIMATE = {"C_cnt": 30, "C_agg": 30, "C_mrg": 40, "C_empty": 10}

COUNT, SUM, MAX, MERGE = 0, 1, 2, 3


def constants():
    return {"C_cnt": C_CNT, "C_agg": C_AGG, "C_mrg": C_MRG, "C_empty": C_EMPTY}


def constants_set():
    return all(value is not None for value in constants().values())


def beats(records):
    return math.ceil(records / 2)


def merge_fixed(run_length, table):
    # Short runs send first bursts of fewer than 4 beats
    return table["C_mrg"] - 12 * (4 - min(4, beats(run_length)))


def isolated_cycles(opcode, counts, qcount, alternating, read_latency, write_latency,
                    results=0, table=None):
    """Cycle count of a task that runs alone on an ideal memory.

    Returns (kind, value): kind is "exact", "max" or "none", and value is
    None where a constant in table is not set.
    """
    if table is None:
        table = constants()
    L = read_latency
    Lb = write_latency
    if L > L_MAX:
        return ("none", None)
    odd = ODD_RESULTS * (results % 2)

    def need(*names):
        return all(table[name] is not None for name in names)

    if opcode == COUNT:
        n = counts[0]
        if qcount == 0 and n == 0:
            return ("exact", table["C_empty"])
        if not need("C_cnt"):
            return ("exact", None)
        if qcount == 0:
            return ("exact", table["C_cnt"] + L + 2 * n)
        return ("exact", table["C_cnt"] + L + 4 * beats(qcount) + 2 * n + 2 * qcount + Lb + odd)

    if opcode in (SUM, MAX):
        n = counts[0]
        if n == 0:
            return ("exact", table["C_empty"])
        if not need("C_agg"):
            return ("exact", None)
        return ("exact", table["C_agg"] + L + 2 * n + Lb + odd)

    total = sum(counts)
    if total == 0:
        return ("exact", table["C_empty"])
    if alternating:
        if not need("C_mrg"):
            return ("exact", None)
        return ("exact", merge_fixed(counts[0], table) + L + 2 * total + Lb + odd)
    if not need("C_mrg"):
        return ("max", None)
    return ("max", table["C_mrg"] + L + 2 * total + Lb + odd + 8 * L)


def estimated_cycles(opcode, counts, qcount, read_latency, write_latency):
    """A rough duration for a task that shares the engine, for scheduling."""
    kind, value = isolated_cycles(opcode, counts, qcount, True, read_latency,
                                  write_latency, 0, ESTIMATE)
    if value is None:
        value = ESTIMATE["C_cnt"] + read_latency + 2 * sum(counts) + write_latency
    return value
