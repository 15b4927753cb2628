"""Command packets, contexts, searches, permissions and reports."""

import unittest

import numpy as np

import mps_model as mm

EVENT_COMMAND = mm.event_report(mm.EV_COMMAND)


def quiet_stream(chips=2048):
    zeros = np.zeros((mm.ANTENNAS, 2 * chips), dtype=np.int64)
    return mm.SampleStream(zeros, zeros)


def send(model, words):
    for word in words:
        model.command(word)


def kinds(model):
    return [mm.decode_report(word)["type"] for word in model.reports]


class DecoderTest(unittest.TestCase):

    def setUp(self):
        self.model = mm.Model(quiet_stream(), hypotheses_per_pass=32)

    def test_config_registers(self):
        send(self.model, mm.config_packet(mm.DET_THRESHOLD, 0x7FFFFFFF))
        send(self.model, mm.config_packet(mm.DLL_THRESHOLD, 0x13))
        send(self.model, mm.config_packet(mm.WAIT_TIMEOUT, 0x7FFFFFFF))
        for address in (0x03, 0x04, 0x80, 0x81, 0xFF):
            send(self.model, mm.config_packet(address, 5))
        registers = self.model.registers
        self.assertEqual(registers, {0: 0x7FFFFFFF, 1: 3, 2: 0xFFFFF})
        self.assertEqual(self.model.reports, [])
        with self.assertRaises(AssertionError):
            self.assertEqual(registers[mm.DET_THRESHOLD], 5)

    def test_drops_after_reset_silently(self):
        send(self.model, [0x00000001, 0x7FFFFFFF] + mm.search_packet(2))
        self.assertEqual(kinds(self.model), ["DONE"])
        with self.assertRaises(AssertionError):
            self.assertEqual(kinds(self.model), ["EVENT", "DONE"])

    def test_command_errors(self):
        send(self.model, mm.config_packet(mm.DET_THRESHOLD, 1))
        send(self.model, [0x00000011, 0x00000022])                     # payload run
        send(self.model, [mm.header(7), 0x00000033])                    # unknown opcode
        send(self.model, [mm.header(0)])                                # opcode 0
        send(self.model, mm.context_packet(5, 1, 2, 3)[:3])             # cut short
        send(self.model, mm.config_packet(mm.DLL_THRESHOLD, 2))
        send(self.model, [mm.header(mm.OP_CONFIG, mm.DET_THRESHOLD)])   # cut by a SEARCH
        send(self.model, mm.search_packet(5))
        self.assertEqual(self.model.reports[:4], [EVENT_COMMAND] * 4)
        self.assertEqual(self.model.registers[mm.DLL_THRESHOLD], 2)
        self.assertEqual(self.model.registers[mm.DET_THRESHOLD], 1)
        self.assertIsNone(self.model.contexts[5])
        self.assertEqual(self.model.reports[4:], [EVENT_COMMAND, mm.done_report(5, mm.ST_NO_CONTEXT, 0, 0, 0)])
        with self.assertRaises(AssertionError):
            self.assertEqual(len(self.model.reports), 7)

    def test_search_numbers_count_refusals(self):
        send(self.model, mm.search_packet(1))
        send(self.model, mm.context_packet(1, 0x1000001, 0xFFFFFF, 40))
        send(self.model, mm.search_packet(1))
        send(self.model, mm.search_packet(2))
        self.model.settle()
        dones = [mm.decode_report(word) for word in self.model.reports]
        self.assertEqual([(d["status"], d["number"]) for d in dones], [(4, 0), (4, 2), (0, 1)])
        self.assertEqual(dones[2]["passes"], 8)
        with self.assertRaises(AssertionError):
            self.assertEqual([d["number"] for d in dones], [0, 1, 0])

    def test_search_copies_context(self):
        send(self.model, mm.context_packet(6, 0x1000003, 0xFFFFFF, 100))
        send(self.model, mm.search_packet(6))
        send(self.model, mm.context_packet(6, 0x1000007, 0xFFFFFF, 356))
        send(self.model, mm.search_packet(6))
        self.model.settle()
        windows = [profile["window"] for profile in self.model.profiles]
        self.assertEqual(windows, [100, 356])
        with self.assertRaises(AssertionError):
            self.assertEqual(windows, [356, 356])

    def test_window_is_fourteen_bits(self):
        send(self.model, mm.context_packet(6, 1, 2, 16384 + 300))
        self.assertEqual(self.model.contexts[6].window, 300)
        with self.assertRaises(AssertionError):
            self.assertEqual(self.model.contexts[6].window, 16684)


class TrackingOrderTest(unittest.TestCase):

    def setUp(self):
        self.model = mm.Model(quiet_stream(), hypotheses_per_pass=32, pointer_reset=255)
        for entry in (4, 5, 8, 9, 10):
            self.model.fingers[entry] = mm.Finger(200 + entry, 0)

    def served(self):
        self.model.settle()
        return [mm.decode_report(word) for word in self.model.reports
                if mm.decode_report(word)["type"] == "TRACK"]

    def test_round_robin(self):
        send(self.model, mm.context_packet(2, 1, 2, 40))
        send(self.model, mm.context_packet(1, 1, 2, 40))
        order = [(t["user"], t["finger"]) for t in self.served()]
        self.assertEqual(order, [(1, 0), (1, 1), (2, 0), (2, 1), (2, 2)])
        send(self.model, mm.context_packet(1, 1, 2, 296))
        send(self.model, mm.context_packet(2, 1, 2, 296))
        order = [(t["user"], t["finger"]) for t in self.served()][5:]
        self.assertEqual(order, [(1, 0), (1, 1), (2, 0), (2, 1), (2, 2)])
        with self.assertRaises(AssertionError):
            self.assertEqual(order, [(2, 0), (2, 1), (2, 2), (1, 0), (1, 1)])

    def test_pointer_continues_after_last_served(self):
        model = self.model
        model.last_served = 8
        send(model, mm.context_packet(2, 1, 2, 40))
        send(model, mm.context_packet(1, 1, 2, 40))
        order = [4 * t["user"] + t["finger"] for t in self.served()]
        self.assertEqual(order, [9, 10, 4, 5, 8])
        with self.assertRaises(AssertionError):
            self.assertEqual(order, [4, 5, 8, 9, 10])

    def test_assignment_cancels_permission(self):
        send(self.model, mm.context_packet(2, 1, 2, 40))
        send(self.model, mm.search_packet(2))
        self.assertEqual(self.served(), [])
        self.assertEqual(self.model.fingers[8:12], [None] * 4)
        with self.assertRaises(AssertionError):
            self.assertEqual(self.model.fingers[8], mm.Finger(208, 0))

    def test_sample_reset(self):
        send(self.model, mm.context_packet(1, 1, 2, 40))
        send(self.model, mm.search_packet(1))
        self.model.sample_reset()
        send(self.model, mm.search_packet(1))
        self.model.settle()
        self.assertEqual(self.model.reports, [
            mm.event_report(mm.EV_EPOCH, 1),
            mm.done_report(1, mm.ST_EPOCH, 0, 0, 0),
            mm.done_report(1, mm.ST_NO_CONTEXT, 0, 0, 1)])
        with self.assertRaises(AssertionError):
            self.assertEqual(len(self.model.reports), 4)


if __name__ == "__main__":
    unittest.main()
