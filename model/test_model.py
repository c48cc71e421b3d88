import random
import unittest
from fractions import Fraction

from xtc_model import (
    ERROR, MB_CMD, MB_RDATA, MB_STATUS, MB_WDATA, OKAY, Mailbox, Slave, Xtc,
    cancelled, level, partial_sum, product, residual, round_half_even, sat16,
)

BUSY = 1
DONE = 2
ABORTED = 4
CORE_NOT_READY = 8
CORE_RESET = 16
WRITE = 1 << 16


def symbols(codes):
    word = 0
    for pair, (first, second) in codes.items():
        word |= (first & 0xF) << (8 * pair)
        word |= (second & 0xF) << (8 * pair + 4)
    return word


def samples(values):
    word = 0
    for pair, (first, second) in values.items():
        word |= (first & 0x3FF) << (20 * pair)
        word |= (second & 0x3FF) << (20 * pair + 10)
    return word


def outputs(word):
    values = []
    for index in range(8):
        value = word >> (12 * index) & 0xFFF
        values.append(value - 4096 if value >= 2048 else value)
    return values


def started(taps=24, adapting=True):
    model = Xtc(taps)
    model.run(6)
    if adapting:
        model.core.freeze = [False] * 16
    return model


def ready():
    model = started()
    model.run(20)
    model.ahb_write(MB_STATUS, CORE_RESET)
    return model


def command(target, address, write=False):
    return (WRITE if write else 0) | target << 8 | address


def wait_idle(model, limit=200):
    for count in range(1, limit + 1):
        model.step()
        status, _ = model.ahb_read(MB_STATUS)
        if not status & BUSY:
            return count
    raise AssertionError("mailbox still busy")


class FormatTest(unittest.TestCase):
    def test_levels_are_odd(self):
        self.assertEqual([level(code) for code in (0, 7, 8, 15)], [1, 15, -15, -1])

    def test_full_scale_products(self):
        self.assertEqual(product(0x8000, 8), 30720)
        self.assertEqual(product(0x8000, 7), -30720)
        self.assertEqual(product(0x7FF0, 7), 30705)
        self.assertEqual(product(0x7FFF, 8), -30705)

    def test_tap_takes_upper_twelve_bits(self):
        self.assertEqual(product(0x000F, 7), 0)
        self.assertEqual(product(0x0010, 0), 1)
        self.assertEqual(product(0xFFFF, 0), -1)

    def test_twenty_eight_full_scale_taps_fit(self):
        self.assertEqual(partial_sum([-15] * 28, [0x8000] * 28), 860160)
        self.assertEqual(partial_sum([15] * 28, [0x8000] * 28), -860160)
        self.assertEqual(partial_sum([-15] * 34, [0x8000] * 34), 1044480)
        with self.assertRaises(OverflowError):
            partial_sum([-15] * 35, [0x8000] * 35)

    def test_residual_range(self):
        self.assertEqual(residual(511, [-1048576] * 4), 4227008)
        self.assertEqual(residual(-512, [1048575] * 4), -4227068)
        self.assertEqual(residual(-512, [0] * 4), -32768)
        with self.assertRaises(OverflowError):
            residual(0, [1048576, 0, 0, 0])
        with self.assertRaises(OverflowError):
            residual(512, [0] * 4)

    def test_every_rounding_tie(self):
        for value in range(-70000, 70000):
            self.assertEqual(round_half_even(value, 4), round(Fraction(value, 16)), value)

    def test_output_saturates_at_both_rails(self):
        cases = {
            2047 * 16 + 7: 2047,
            2047 * 16 + 8: 2047,
            2046 * 16 + 8: 2046,
            4227008: 2047,
            -2048 * 16 - 8: -2048,
            -2047 * 16 - 8: -2048,
            -2048 * 16 - 9: -2048,
            -4227068: -2048,
        }
        for value, expected in cases.items():
            self.assertEqual(cancelled(value), expected, value)

    def test_sat16_at_both_rails(self):
        self.assertEqual(sat16(32767), 32767)
        self.assertEqual(sat16(32768), 32767)
        self.assertEqual(sat16(32767 + 65536), 32767)
        self.assertEqual(sat16(-32768), -32768)
        self.assertEqual(sat16(-32769), -32768)
        self.assertEqual(sat16(-32768 - 65536), -32768)


class DatapathTest(unittest.TestCase):
    def test_latency_is_nine(self):
        model = started()
        seen = [model.step(adc_valid=1, adc_data=samples({0: (5, 0)}))]
        seen += model.run(12)
        for index, (valid, data) in enumerate(seen):
            if index == 9:
                self.assertEqual(valid, 1)
                self.assertEqual(outputs(data), [20, 0, 0, 0, 0, 0, 0, 0])
            else:
                self.assertEqual((valid, data), (0, 0), index)

    def test_two_taps_with_odd_levels(self):
        model = started()
        model.core.coefficients[0][0] = 0x0100
        model.core.coefficients[0][1] = 0x0200
        seen = [model.step(tx_valid=1, tx_sym=symbols({0: (3, -3)}), adc_valid=1,
                           adc_data=samples({0: (10, -7)}))]
        seen.append(model.step(tx_valid=0, tx_sym=symbols({0: (7, 7)}), adc_valid=1))
        seen += model.run(10)
        self.assertEqual(outputs(seen[9][1])[:2], [33, -37])
        self.assertEqual(outputs(seen[10][1])[:2], [10, 0])

    def test_invalid_slots_cancel_nothing(self):
        model = started()
        for bank in model.core.coefficients:
            bank[:] = [0x7FF0] * len(bank)
        data = samples({pair: (pair + 1, -pair - 1) for pair in range(4)})
        codes = symbols({pair: (7, 8) for pair in range(4)})
        seen = model.run(12, tx_valid=0, tx_sym=codes, adc_valid=1, adc_data=data)
        self.assertEqual(outputs(seen[11][1]), [4, -4, 8, -8, 12, -12, 16, -16])

    def test_history_advances_through_sample_gaps(self):
        model = started()
        model.core.coefficients[0][2] = 0x0100
        seen = [model.step(tx_valid=1, tx_sym=symbols({0: (2, 0)}), adc_valid=1)]
        seen.append(model.step(tx_valid=1, tx_sym=symbols({0: (0, 0)}), adc_valid=0))
        seen.append(model.step(tx_valid=1, tx_sym=symbols({0: (0, 0)}), adc_valid=1))
        seen += model.run(10)
        self.assertEqual(seen[10], (0, 0))
        self.assertEqual(seen[11][0], 1)
        self.assertEqual(outputs(seen[11][1])[:2], [-1, -1])

    def test_output_zero_while_invalid(self):
        model = started()
        pattern = [1, 1, 0, 1, 0, 0, 1]
        data = samples({pair: (100, -100) for pair in range(4)})
        seen = [model.step(adc_valid=valid, adc_data=data) for valid in pattern]
        seen += model.run(10)
        for index, valid in enumerate(pattern):
            self.assertEqual(seen[index + 9][0], valid)
            if valid:
                self.assertEqual(outputs(seen[index + 9][1]), [400, -400] * 4)
            else:
                self.assertEqual(seen[index + 9][1], 0)

    def test_samples_use_coefficients_of_cycle_n_plus_3(self):
        model = started()
        seen = []
        for index in range(30):
            config = (True, 0, 0, 0x0100) if index == 10 else None
            seen.append(model.step(tx_valid=1, tx_sym=0, adc_valid=1, config=config))
        self.assertEqual(outputs(seen[16][1])[0], 0)
        self.assertEqual(outputs(seen[17][1])[0], -1)


class AdaptationTest(unittest.TestCase):
    def run_error(self, lag=0, offset=0, sample_valid=1, tile_setup=None, config_at=None):
        model = started()
        model.core.err_lag = lag
        if tile_setup:
            tile_setup(model.core)
        model.run(4)
        codes = symbols({0: (3, -5), 1: (0, 0), 2: (0, 0), 3: (0, 0)})
        model.step(tx_valid=1, tx_sym=codes, adc_valid=sample_valid)
        model.run(lag + 8 + offset)
        history = []
        for index in range(8):
            err_valid = 1 if index == 0 else 0
            config = config_at[1] if config_at and index == config_at[0] else None
            model.step(err_valid=err_valid, err_sign=0b10, config=config)
            history.append([bank[:3] for bank in model.core.coefficients])
        return model, history

    def test_update_equation(self):
        _, history = self.run_error()
        final = history[-1]
        self.assertEqual(final[0], [32, -16, 0])
        self.assertEqual(final[1], [0, -16, 0])
        self.assertEqual(final[4], [0, 16, 0])
        self.assertEqual(final[5], [32, 16, 0])
        self.assertEqual(final[8], final[4])

    def test_update_in_place_from_d_plus_5(self):
        _, history = self.run_error()
        for index in range(4):
            self.assertEqual(history[index][0], [0, 0, 0], index)
        self.assertEqual(history[4][0], [32, -16, 0])

    def test_err_lag_alignment(self):
        for lag in (0, 7, 31):
            _, history = self.run_error(lag=lag)
            self.assertEqual(history[-1][0], [32, -16, 0], lag)
            for offset in (-1, 1):
                _, history = self.run_error(lag=lag, offset=offset)
                self.assertEqual(history[-1][0], [0, 0, 0], (lag, offset))

    def test_invalid_sample_blocks_update(self):
        _, history = self.run_error(sample_valid=0)
        self.assertEqual(history[-1][0], [0, 0, 0])

    def test_step_size_and_saturation(self):
        def small_step(core):
            core.step_size[0] = 0

        def large_step(core):
            core.step_size[0] = 15
            core.coefficients[0][0] = 30000
            core.coefficients[0][1] = -30000

        _, history = self.run_error(tile_setup=small_step)
        self.assertEqual(history[-1][0], [2, -1, 0])
        _, history = self.run_error(tile_setup=large_step)
        self.assertEqual(history[-1][0], [32767, -32768, 0])

    def test_freeze_holds_one_tile(self):
        def frozen(core):
            core.freeze[0] = True
            core.coefficients[0][0] = 0x1230

        _, history = self.run_error(tile_setup=frozen)
        self.assertEqual(history[-1][0], [0x1230, 0, 0])
        self.assertEqual(history[-1][1], [0, -16, 0])

    def test_write_wins_over_update(self):
        _, history = self.run_error(config_at=(4, (True, 0, 0, 0x1230)))
        self.assertEqual(history[-1][0], [0x1230, -16, 0])

    def test_read_sees_value_before_update(self):
        model, history = self.run_error(config_at=(4, (False, 0, 0)))
        self.assertEqual(model.core.read_result, 0)
        self.assertEqual(history[-1][0], [32, -16, 0])

    def test_quiet_transmitter_leaves_coefficients(self):
        model = started()
        loaded = [[(tile * 31 + tap * 7) & 0xFFFF for tap in range(24)] for tile in range(16)]
        for tile, bank in enumerate(loaded):
            model.core.coefficients[tile] = [value - 65536 if value >= 32768 else value for value in bank]
        expected = [bank[:] for bank in model.core.coefficients]
        generator = random.Random(1)
        for _ in range(600):
            bias = sum((generator.random() < 0.9) << bit for bit in range(8))
            model.step(tx_valid=0, tx_sym=0x12345678, adc_valid=1, err_valid=1, err_sign=bias)
        self.assertEqual(model.core.coefficients, expected)


class ResetTest(unittest.TestCase):
    def test_first_accepted_edge_after_release(self):
        model = Xtc()
        model.run(10, rst_n=0)
        seen = [model.step(adc_valid=1, adc_data=samples({0: (index, 0)})) for index in range(9)]
        seen += model.run(10)
        for index in range(9, 15):
            self.assertEqual(seen[index], (0, 0), index)
        self.assertEqual(seen[15][0], 1)
        self.assertEqual(outputs(seen[15][1])[0], 24)

    def test_reset_acts_from_seventh_edge(self):
        model = started()
        data = samples({0: (1, 1)})
        model.run(20, adc_valid=1, adc_data=data)
        seen = model.run(12, rst_n=0, adc_valid=1, adc_data=data)
        for index in range(7):
            self.assertEqual(seen[index][0], 1, index)
        for index in range(7, 12):
            self.assertEqual(seen[index], (0, 0), index)

    def test_core_reset_mid_stream(self):
        model = started()
        model.core.coefficients[3][5] = 1000
        model.core.step_size[3] = 9
        model.core.freeze[7] = True
        model.core.err_lag = 5
        traffic = dict(tx_valid=1, tx_sym=0x1F1F1F1F, adc_valid=1, adc_data=samples({0: (50, 60)}))
        model.run(50, err_valid=1, err_sign=0x55, **traffic)
        model.ahb_write(MB_WDATA, 0xCAFE)
        model.run(100, rst_n=0, err_valid=1, err_sign=0x55, **traffic)
        core = model.core
        self.assertEqual(core.coefficients, [[0] * 24 for _ in range(16)])
        self.assertEqual((core.step_size, core.freeze, core.err_lag), ([4] * 16, [True] * 16, 0))
        self.assertEqual(model.ahb_read(MB_WDATA), (0xCAFE, OKAY))

        quiet = 6 + 9 + 4
        for index in range(quiet + 2):
            model.step(err_valid=1, err_sign=0x55, **traffic)
            if all(core.freeze):
                core.freeze = [False] * 16
            changed = any(any(bank) for bank in core.coefficients)
            self.assertEqual(changed, index >= quiet, index)

    def test_tiles_frozen_after_reset(self):
        model = started(adapting=False)
        traffic = dict(tx_valid=1, tx_sym=0x1F2E3D4C, adc_valid=1, adc_data=samples({0: (50, 60)}),
                       err_valid=1, err_sign=0x5A)
        model.run(300, **traffic)
        self.assertEqual(model.core.freeze, [True] * 16)
        self.assertEqual(model.core.coefficients, [[0] * 24 for _ in range(16)])

    def test_short_pulse_stops_updates_from_old_samples(self):
        model = started()
        for bank in model.core.coefficients:
            bank[:] = [100] * len(bank)
        traffic = dict(tx_valid=1, tx_sym=0x1F1F1F1F, adc_valid=1, err_valid=1, err_sign=0x5A)
        model.run(40, **traffic)
        low = 12
        model.run(low, rst_n=0, **traffic)
        for index in range(low, low + 21):
            model.step(**traffic)
            if all(model.core.freeze):
                model.core.freeze = [False] * 16
            cleared = not any(any(bank) for bank in model.core.coefficients)
            self.assertEqual(cleared, index <= low + 18, index)

    def test_fabric_reset_alone(self):
        model = started()
        model.core.coefficients[0][0] = 0x0100
        model.ahb_write(MB_WDATA, 0x1234)
        model.set_hresetn(0)
        traffic = dict(tx_valid=1, tx_sym=0, adc_valid=1)
        seen = model.run(15, **traffic)
        model.set_hresetn(1)
        self.assertEqual(model.ahb_read(MB_WDATA), (0, OKAY))
        self.assertEqual(model.core.coefficients[0][0], 0x0100)
        self.assertEqual(outputs(seen[-1][1])[0], -1)
        model.run(20, err_valid=1, err_sign=0, **traffic)
        self.assertNotEqual(model.core.coefficients[0][0], 0x0100)


class MailboxTest(unittest.TestCase):
    def test_write_then_read_coefficient(self):
        model = ready()
        self.assertEqual(model.ahb_write(MB_WDATA, 0xBEEF), OKAY)
        self.assertEqual(model.ahb_write(MB_CMD, command(5, 3, write=True)), OKAY)
        self.assertEqual(model.ahb_read(MB_STATUS)[0] & BUSY, BUSY)
        wait_idle(model)
        self.assertEqual(model.ahb_read(MB_STATUS), (DONE, OKAY))
        self.assertEqual(model.core.coefficients[5][3], 0xBEEF - 65536)
        model.ahb_write(MB_CMD, command(5, 3) | 0xFFFEE0E0)
        wait_idle(model)
        self.assertEqual(model.ahb_read(MB_RDATA), (0xBEEF, OKAY))
        self.assertEqual(model.ahb_read(MB_CMD), (0x0503, OKAY))

    def test_busy_clears_within_twenty_hclk_cycles(self):
        model = ready()
        self.assertEqual(model.ahb_write(MB_CMD, command(0, 0)), OKAY)
        self.assertLessEqual(wait_idle(model), 80)

    def test_write_data_rewritten_after_command(self):
        model = ready()
        model.ahb_write(MB_WDATA, 0x1111)
        model.ahb_write(MB_CMD, command(2, 4, write=True))
        self.assertEqual(model.ahb_write(MB_WDATA, 0x2222), OKAY)
        wait_idle(model)
        self.assertEqual(model.core.coefficients[2][4], 0x1111)
        self.assertEqual(model.ahb_read(MB_WDATA), (0x2222, OKAY))

    def test_error_responses(self):
        model = ready()
        self.assertEqual(model.ahb_write(MB_WDATA, 1, size=1), ERROR)
        self.assertEqual(model.ahb_write(MB_WDATA + 2, 1), ERROR)
        self.assertEqual(model.ahb_write(0x010, 1), ERROR)
        self.assertEqual(model.ahb_read(0x010), (0, ERROR))
        self.assertEqual(model.ahb_write(MB_RDATA, 1), ERROR)
        self.assertEqual(model.ahb_write(MB_CMD, command(17, 0, write=True)), ERROR)
        self.assertEqual(model.ahb_read(MB_WDATA), (0, OKAY))
        self.assertEqual(model.ahb_write(MB_CMD, command(16, 0)), OKAY)
        self.assertEqual(model.ahb_write(MB_CMD, command(1, 1)), ERROR)
        self.assertEqual(model.ahb_read(MB_CMD), (0x1000, OKAY))

    def test_idle_transfer_has_no_effect(self):
        model = ready()
        self.assertEqual(model.ahb_write(MB_WDATA, 0x55, trans=0), OKAY)
        self.assertEqual(model.ahb_write(MB_CMD, command(0, 0), trans=1), OKAY)
        self.assertEqual(model.ahb_read(MB_WDATA), (0, OKAY))
        self.assertEqual(model.ahb_read(MB_STATUS), (0, OKAY))

    def test_control_word_and_err_lag(self):
        model = ready()
        for target, address, data in ((2, 31, 0x17), (16, 0, 21), (16, 1, 9), (3, 30, 9)):
            model.ahb_write(MB_WDATA, data)
            model.ahb_write(MB_CMD, command(target, address, write=True))
            wait_idle(model)
        self.assertEqual((model.core.step_size[2], model.core.freeze[2]), (7, True))
        self.assertEqual(model.core.err_lag, 21)
        for target, address, expected in ((2, 31, 0x17), (16, 0, 21), (16, 1, 0), (3, 30, 0)):
            model.ahb_write(MB_CMD, command(target, address))
            wait_idle(model)
            self.assertEqual(model.ahb_read(MB_RDATA), (expected, OKAY), (target, address))

    def test_not_ready_with_clock_stopped(self):
        model = Xtc()
        self.assertEqual(model.ahb_read(MB_STATUS)[0] & CORE_NOT_READY, CORE_NOT_READY)
        self.assertEqual(model.ahb_write(MB_CMD, command(0, 0)), ERROR)

    def test_command_withdrawn_at_core_reset(self):
        model = ready()
        self.assertEqual(model.ahb_read(MB_STATUS), (0, OKAY))
        model.ahb_write(MB_WDATA, 0x1234)
        model.ahb_write(MB_CMD, command(0, 0, write=True))
        model.step(rst_n=0)
        status, _ = model.ahb_read(MB_STATUS)
        self.assertEqual(status & ~BUSY, ABORTED | CORE_NOT_READY | CORE_RESET)
        model.run(10, rst_n=0)
        self.assertEqual(model.ahb_read(MB_STATUS), (ABORTED | CORE_NOT_READY | CORE_RESET, OKAY))
        model.ahb_write(MB_STATUS, CORE_RESET)
        self.assertTrue(model.ahb_read(MB_STATUS)[0] & CORE_RESET)
        model.run(30)
        self.assertEqual(model.ahb_read(MB_STATUS), (ABORTED | CORE_RESET, OKAY))
        model.ahb_write(MB_STATUS, CORE_RESET)
        self.assertEqual(model.ahb_read(MB_STATUS), (ABORTED, OKAY))
        self.assertEqual(model.core.coefficients[0][0], 0)

    def test_fabric_reset_clears_registers(self):
        model = ready()
        model.ahb_write(MB_WDATA, 0x4321)
        model.ahb_write(MB_CMD, command(1, 2))
        wait_idle(model)
        model.set_hresetn(0)
        self.assertEqual(model.ahb_write(MB_WDATA, 7), OKAY)
        model.run(3)
        model.set_hresetn(1)
        for _ in range(3):
            self.assertEqual(model.ahb_read(MB_STATUS), (BUSY, OKAY))
        for address in (MB_CMD, MB_WDATA, MB_RDATA, MB_STATUS):
            self.assertEqual(model.ahb_read(address), (0, OKAY), address)
        self.assertEqual(model.ahb_write(MB_WDATA, 0x99), OKAY)
        self.assertEqual(model.ahb_read(MB_WDATA), (0x99, OKAY))

    def test_busy_after_fabric_reset_until_acknowledge_falls(self):
        for delay in range(12):
            model = ready()
            model.ahb_write(MB_WDATA, 0x0AAA)
            model.ahb_write(MB_CMD, command(4, 4, write=True))
            model.run(delay)
            model.set_hresetn(0)
            model.step()
            model.set_hresetn(1)
            wait_idle(model)
            self.assertEqual(model.ahb_write(MB_CMD, command(4, 4)), OKAY, delay)
            wait_idle(model)
            self.assertEqual(model.ahb_read(MB_STATUS), (DONE, OKAY), delay)
            value = model.core.coefficients[4][4]
            self.assertIn(value, (0, 0x0AAA), delay)
            self.assertEqual(model.ahb_read(MB_RDATA), (value, OKAY), delay)

IDLE_BUS = dict(hsel=0, htrans=0)


def address_phase(address, write=False, size=2):
    return dict(hsel=1, htrans=2, haddr=address, hwrite=int(write), hsize=size)


def idle_mailbox():
    mailbox = Mailbox()
    mailbox.releasing = False
    mailbox.settle = 0
    mailbox.not_ready = False
    return mailbox


def transfer(slave, address, write=False, data=0, size=2, following=IDLE_BUS):
    """Drive one transfer and collect hreadyout, hresp and hrdata in each
    cycle of its data phase; the next address phase is held meanwhile."""
    decisions = [slave.edge(hwdata=0, **address_phase(address, write, size))]
    cycles = [slave.outputs()]
    while True:
        ready = slave.ready
        decisions.append(slave.edge(hwdata=data if write else 0, **following))
        if ready:
            return cycles, decisions
        cycles.append(slave.outputs())


class SlaveTest(unittest.TestCase):
    def test_register_access_takes_one_cycle(self):
        mailbox = idle_mailbox()
        slave = Slave(mailbox)
        cycles, _ = transfer(slave, MB_WDATA, write=True, data=0xABCD1234)
        self.assertEqual(cycles, [(1, 0, 0)])
        self.assertEqual(mailbox.write_data, 0x1234)
        cycles, _ = transfer(slave, MB_WDATA)
        self.assertEqual(cycles, [(1, 0, 0x1234)])

    def test_command_waits_then_okay(self):
        mailbox = idle_mailbox()
        slave = Slave(mailbox)
        cycles, decisions = transfer(slave, MB_CMD, write=True, data=0x10F01)
        self.assertEqual(cycles, [(0, 0, 0), (1, 0, 0)])
        self.assertEqual(decisions[1], "accepted")
        self.assertTrue(mailbox.busy)
        self.assertEqual(mailbox.command, 0x10F01)

    def test_refused_command_waits_then_errors(self):
        for data, busy in ((0x11100, False), (0x00305, True)):
            mailbox = idle_mailbox()
            mailbox.request = busy
            slave = Slave(mailbox)
            cycles, decisions = transfer(slave, MB_CMD, write=True, data=data)
            self.assertEqual(cycles, [(0, 0, 0), (0, 1, 0), (1, 1, 0)], hex(data))
            self.assertEqual(decisions[1], "refused")
            self.assertEqual(mailbox.command, 0)

    def test_address_error_at_once(self):
        slave = Slave(idle_mailbox())
        for address, write, size in ((MB_RDATA, True, 2), (0x010, False, 2), (MB_WDATA + 1, False, 2),
                                     (MB_STATUS, False, 1)):
            cycles, _ = transfer(slave, address, write, 0xFFFF, size)
            self.assertEqual(cycles, [(0, 1, 0), (1, 1, 0)], (address, write, size))

    def test_back_to_back_commands(self):
        mailbox = idle_mailbox()
        slave = Slave(mailbox)
        cycles, _ = transfer(slave, MB_CMD, write=True, data=0x1000,
                             following=address_phase(MB_CMD, write=True))
        self.assertEqual(cycles, [(0, 0, 0), (1, 0, 0)])
        self.assertEqual(slave.outputs(), (0, 0, 0))
        self.assertEqual(slave.edge(hwdata=0x0102, **IDLE_BUS), "refused")
        self.assertEqual(mailbox.command, 0x1000)

    def test_busy_in_the_wait_cycle_decides(self):
        for clear_before in (True, False):
            mailbox = idle_mailbox()
            mailbox.request = True
            slave = Slave(mailbox)
            slave.edge(**address_phase(MB_CMD, write=True))
            if clear_before:
                mailbox.request = False
            decision = slave.edge(hwdata=0x0203, **IDLE_BUS)
            mailbox.request = False
            self.assertEqual(decision, "accepted" if clear_before else "refused")

    def test_next_transfer_waits_for_second_error_cycle(self):
        mailbox = idle_mailbox()
        mailbox.write_data = 0x55
        slave = Slave(mailbox)
        read = address_phase(MB_WDATA)
        slave.edge(**address_phase(MB_RDATA, write=True))
        self.assertEqual(slave.edge(**read), None)
        self.assertEqual(slave.outputs(), (1, 1, 0))
        slave.edge(**read)
        self.assertEqual(slave.outputs(), (1, 0, 0x55))

        # a write cancelled by IDLE in the ERROR cycles has no effect
        slave.edge(**IDLE_BUS)
        slave.edge(**address_phase(MB_RDATA, write=True))
        slave.edge(hwdata=0xAA, **address_phase(MB_WDATA, write=True))
        slave.edge(hwdata=0xAA, **IDLE_BUS)
        slave.edge(hwdata=0xAA, **IDLE_BUS)
        self.assertEqual(mailbox.write_data, 0x55)

    def test_hresetn_at_each_edge_of_a_command(self):
        for edge in range(3):
            mailbox = idle_mailbox()
            slave = Slave(mailbox)
            bus = [address_phase(MB_CMD, write=True), IDLE_BUS, IDLE_BUS]
            for index in range(edge):
                slave.edge(hwdata=0x10203, **bus[index])
            self.assertEqual(slave.edge(hresetn=0, hwdata=0x10203, **bus[edge]), "reset")
            self.assertEqual(slave.outputs(), (1, 0, 0))
            self.assertEqual(mailbox.request, edge == 2, edge)


class FabricTest(unittest.TestCase):
    def ready_model(self):
        model = ready()
        for _ in range(4):
            model.clock()
        self.assertEqual(model.ahb_read(MB_STATUS), (0, OKAY))
        return model

    def test_first_command_after_fabric_reset_refused(self):
        model = self.ready_model()
        model.clock(hresetn=0)
        model.clock(hresetn=0)
        for _ in range(3):
            _, outputs = model.clock(**address_phase(MB_STATUS))
            self.assertEqual(outputs, (1, 0, BUSY))
        model = self.ready_model()
        model.clock(hresetn=0)
        model.clock(**address_phase(MB_CMD, write=True))
        decision, outputs = model.clock(hwdata=command(2, 2, write=True))
        self.assertEqual((decision, outputs), ("refused", (0, 1, 0)))

    def test_command_in_flight_at_reset_after_okay(self):
        model = self.ready_model()
        model.ahb_write(MB_WDATA, 0x0BCD)
        model.core.coefficients[3][1] = 0x0123
        model.clock(**address_phase(MB_CMD, write=True))
        self.assertEqual(model.clock(hwdata=command(3, 1, write=True))[0], "accepted")
        model.clock(hresetn=0)
        model.clock(hresetn=0)
        self.assertEqual(model.ahb_read(MB_CMD), (0, OKAY))
        wait_idle(model)
        self.assertIn(model.core.coefficients[3][1], (0x0123, 0x0BCD))

    # rst_n seen low from the edge that samples the command, the edge that
    # ends its wait cycle or the edge after that; the next transfer reads
    # MB_STATUS
    def test_core_not_ready_at_end_of_wait_cycle(self):
        for fall, expected in ((0, ("refused", CORE_NOT_READY | CORE_RESET)),
                               (1, ("accepted", ABORTED | CORE_NOT_READY | CORE_RESET)),
                               (2, ("accepted", BUSY | CORE_NOT_READY))):
            model = self.ready_model()
            read = address_phase(MB_STATUS)
            model.clock(rst_n=int(fall > 0), **address_phase(MB_CMD, write=True))
            decision, outputs = model.clock(rst_n=int(fall > 1), hwdata=command(0, 0, write=True), **read)
            while not outputs[0]:
                _, outputs = model.clock(rst_n=0, **read)
            _, outputs = model.clock(rst_n=0, **read)
            self.assertEqual((decision, outputs), (expected[0], (1, 0, expected[1])), fall)

if __name__ == "__main__":
    unittest.main()
