import math
from fractions import Fraction

from model import angle, float21, gen_bin_table


def test_theta_params_close_to_sin_and_cos():
    for u in range(0, 65536, 97):
        theta = math.radians(u * 3.75 / 2048 - 60)
        sin_value, cos_value = angle.theta_params(u)
        assert abs(sin_value - math.sin(theta) * 2 ** 16) < 6
        assert abs(cos_value - math.pi ** 2 / 96 * math.cos(theta) * 2 ** 16) < 2
        assert -(1 << 16) <= sin_value < 1 << 16 and 0 <= cos_value <= 6738


def test_bin_table_points():
    expected = {0: 32768, 64: 49152, -64: 16384, 110: 65124, -110: 412, 111: 65535, -111: 0, 127: 65535, -128: 0}
    for coarse_bin, u in expected.items():
        assert angle.bin_to_u(coarse_bin) == u


def test_rom_file_matches_generator():
    path = gen_bin_table.ROOT / "rtl" / "bin_to_u_rom.sv"
    assert path.read_text() == gen_bin_table.rom_text()


def test_step_rounding_and_clamp():
    def step(value):
        return angle.step_to_fixed(float21.from_fraction(Fraction(value)))
    assert step(Fraction(5, 4096)) == 2
    assert step(Fraction(3, 4096)) == 2
    assert step(Fraction(1, 4096)) == 0
    assert step(Fraction(-3, 4096)) == -2
    assert step(Fraction(7, 3)) == 2048
    assert step(-1000) == -2048
    assert angle.apply_step(100, -2048) == 0
    assert angle.apply_step(65000, 2048) == 65535


def test_lane_amplitude():
    assert angle.lane_amplitude((float21.ZERO, float21.ZERO)) == (0, 0, 63)
    assert angle.lane_amplitude((float21.from_float(1.0), float21.ZERO)) == (4096, 0, 26)
    assert angle.lane_amplitude((float21.from_float(2.0 ** 30), float21.from_float(-3.0))) == (8191, -8191, 0)
    assert angle.lane_amplitude((float21.from_float(2.0 ** 20), float21.ZERO)) == (4096, 0, 6)
    assert angle.lane_amplitude((float21.from_float(2.0 ** -40), float21.ZERO))[2] == 63
    for re, im in ((3000.5, -17.25), (-0.75, 12000.0), (5e-3, 6e-3), (20000.0, 20000.0)):
        parts = (float21.from_float(re), float21.from_float(im))
        re, im = (float21.to_float(part) for part in parts)
        mr, mi, shift = angle.lane_amplitude(parts)
        unit = 2.0 ** (14 - shift)
        assert re - unit < mr * unit <= re
        assert im - unit < mi * unit <= im
