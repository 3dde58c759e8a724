# Reference model self-test

import sys

import numpy as np

from model import tmb_model as tm

failures = 0


def check(name, got, want):
    global failures
    if got == want:
        print(f"ok   {name}: {got}")
    else:
        failures += 1
        print(f"FAIL {name}: got {got}, want {want}")


def main():
    # check log2 in 4.4 fixed point
    check("log2(0)", tm.log2_44(0), 0)
    check("log2(1)", tm.log2_44(1), 0)
    check("log2(5)", tm.log2_44(5), 0x24)
    check("log2(0x18)", tm.log2_44(0x18), 0x48)
    check("log2(0x8000)", tm.log2_44(0x8000), 0xF0)
    check("log2(0xFFFF)", tm.log2_44(0xFFFF), 0xFF)

    # check error power and saturation
    check("e full scale", int(tm.error_power(-2048, 0, 2047, 0, 0)), 0xFFFF)
    check("e full scale >> 15", int(tm.error_power(-2048, 0, 2047, 0, 15)), 511)
    check("e both full scale >> 15", int(tm.error_power(2047, -2048, -2048, 2047, 15)), 1023)
    check("e 256^2", int(tm.error_power(256, 0, 0, 0, 0)), 0xFFFF)
    check("e 255^2 + 15^2", int(tm.error_power(255, 15, 0, 0, 0)), 65250)

    # check write, add and saturate
    check("first write", int(tm.accumulate(60000, 7, True)), 7)
    check("add", int(tm.accumulate(1000, 7, False)), 1007)
    check("add saturates", int(tm.accumulate(65000, 1000, False)), 0xFFFF)

    # check compare, cap and notch
    config = tm.default_config()
    config["MARGIN"] = 0xF0
    config["THR"] = [0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF]
    sums = np.zeros((tm.SLOTS, tm.CARRIERS), dtype=np.int64)
    sums[0, 1] = 2
    sums[0, 2] = 0xFFFF
    bits = tm.loadings(sums, config)
    check("L 0 + 0xF0 < 0xFF", int(bits[0, 0]), 12)
    check("L 16 + 0xF0 not < 0xFF", int(bits[0, 1]), 0)
    check("L 255 + 0xF0 not < 0xFF", int(bits[0, 2]), 0)
    config["BIT_CAP"] = 5
    config["NOTCH"][0] = 1 << 31 | 3 << 16 | 3
    bits = tm.loadings(sums, config)
    check("bit cap 5", int(bits[0, 0]), 5)
    check("notch 3..3", int(bits[0, 3]), 0)
    check("next to notch", int(bits[0, 4]), 5)

    # check merge threshold and ties
    check("ties go to lower slots", tm.merge([5, 5, 5, 5, 0, 0, 0], 0), [0, 1, 2])
    check("largest three", tm.merge([1, 9, 9, 8, 9, 1, 1], 0), [1, 2, 4])
    check("equal to threshold removed", tm.merge([10, 11, 10, 0, 0, 0, 0], 10), [1])
    check("no boundary", tm.merge([3] * 7, 3), [])
    check("MAPS of ends 0 1 6", tm.maps_register([0, 1, 6]), 0x4304)
    check("MAPS of one map", tm.maps_register([]), 1)
    check("slots of ends 2 5", tm.map_slots([2, 5]), [[0, 1, 2], [3, 4, 5], [6, 7]])

    # check lanes and beats
    check("carrier of beat 0 lane 3", tm.carrier_of(0, 3), 513)
    check("carrier of beat 255 lane 7", tm.carrier_of(255, 7), 2047)
    check("lane packing", tm.pack_lane(-1, 2, -2048, 2047), 0x7FF800002FFF)
    loading = np.arange(tm.CARRIERS) % 16
    check("beat word", tm.beat_word(loading, 1), 0xFEDCBA9876543210FEDCBA9876543210)

    print(f"model self-test: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
