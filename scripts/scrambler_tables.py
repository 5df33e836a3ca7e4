#!/usr/bin/env python3
"""Prints the PL scrambler constants of the configuration parser."""

LENGTH = 18
HALF = 131072
JUMP = 512

X_TAPS = (0, 7)
Y_TAPS = (0, 5, 7, 10)


# Bit k of a state is the sequence at index i + k, so a step shifts right
# and feeds the recurrence into bit 17.
def step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << (LENGTH - 1))


def advance(state, taps, count):
    for _ in range(count):
        state = step(state, taps)
    return state


# The step is linear, so column j of the jump is bit j advanced on its own.
def jump_rows(taps, count):
    columns = [advance(1 << j, taps, count) for j in range(LENGTH)]
    rows = []
    for k in range(LENGTH):
        row = 0
        for j in range(LENGTH):
            row |= ((columns[j] >> k) & 1) << j
        rows.append(row)
    return rows


def main():
    x_start = 1
    y_start = (1 << LENGTH) - 1
    print(f"x at 0:          18'h{x_start:05x}")
    print(f"x at {HALF}:     18'h{advance(x_start, X_TAPS, HALF):05x}")
    print(f"y at 0:          18'h{y_start:05x}")
    print(f"y at {HALF}:     18'h{advance(y_start, Y_TAPS, HALF):05x}")
    print(f"x jump of {JUMP}, row k gives bit k from the old state:")
    for k, row in enumerate(jump_rows(X_TAPS, JUMP)):
        print(f"  {k:2d}  18'h{row:05x}")


if __name__ == "__main__":
    main()
