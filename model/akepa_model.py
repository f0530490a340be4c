"""Port-level model of the Akepa-LAB block, without cycle timing."""

import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from akepa_arith import (  # noqa: E402
    ACCUMULATOR_MAX,
    ACCUMULATOR_MIN,
    BF16_ONE,
    accumulate,
    bf16_scale,
    clamp_bf16,
    clamp_fp32,
    exponent_sum,
    lane_term,
    normalize,
    preload_convert,
)

SIZE = 64
MATRIX_BEATS = 512
STATE_BEATS = 1024
PAIR_BEATS = 6 * MATRIX_BEATS + STATE_BEATS

# ring registers and status codes
TABLE_ENTRIES = 64
PAIR_COUNT = 0x40
COMMAND = 0x41
CLEAR_ERROR = 0x42
REFRESH = 0x43
STATUS = 0x80

ACCEPTED = 0
BUSY = 1
CORE_IN_RESET = 2
MALFORMED = 3

STATUS_LAST_REFUSED = 1 << 2
STATUS_STICKY_ERROR = 1 << 3
STATUS_START_QUEUED = 1 << 4
STATUS_MALFORMED = 1 << 6


# ring packets

def write_packet(address, data, hops=0):
    header = (hops << 10) | (1 << 8) | address
    return [header, len(data)] + list(data)


def read_packet(hops=0):
    return [(hops << 10) | STATUS, 1, 0]


def packet_malformed(words):
    if len(words) < 2:
        return True

    header = words[0]
    write = (header >> 8) & 1
    address = header & 0xFF
    count = words[1] & 0x1F

    if count < 1 or count > 16:
        return True
    if len(words) != count + 2:
        return True
    if write:
        return address + count - 1 > REFRESH
    return address != STATUS or count != 1


def ring_response(words, status=None, read_value=0):
    """Response words of the target node for one request packet.

    Without an explicit status the response is *accepted*, or *malformed* for
    a request that breaks the packet rules.
    """
    if status is None:
        status = MALFORMED if packet_malformed(words) else ACCEPTED

    response = []
    if len(words) > 0:
        response.append((words[0] & 0x3FF) | (1 << 9))
    if len(words) > 1:
        response.append((status << 12) | (words[1] & 0x0FFF))

    data = list(words[2:])
    write = len(words) > 0 and (words[0] >> 8) & 1
    if not write and status == ACCEPTED and len(data) == 1:
        data = [read_value & 0xFFFF]
    return response + data


def ring_node(words, status=None, read_value=0):
    header = words[0]
    hops = header >> 10
    if header & (1 << 9):
        return list(words)
    if hops > 0:
        return [((hops - 1) << 10) | (header & 0x3FF)] + list(words[1:])
    return ring_response(words, status, read_value)


# core registers

class Registers:

    def __init__(self):
        self.table = [0] * TABLE_ENTRIES
        self.pair_count = 0
        self.queued = None
        self.sticky_error = False
        self.last_refused = False
        self.last_malformed = False

    def status(self):
        value = 0
        if self.last_refused:
            value |= STATUS_LAST_REFUSED
        if self.sticky_error:
            value |= STATUS_STICKY_ERROR
        if self.queued is not None:
            value |= STATUS_START_QUEUED
        if self.last_malformed:
            value |= STATUS_MALFORMED
        return value

    def request(self, words):
        """Carry out one ring request; return its response and the outcome."""
        if packet_malformed(words):
            self.last_malformed = True
            return ring_response(words, MALFORMED), "malformed"
        self.last_malformed = False

        if not (words[0] >> 8) & 1:
            return ring_response(words, ACCEPTED, self.status()), "read"

        response = ring_response(words, ACCEPTED)
        if self.carry_out(words[0] & 0xFF, words[2:]):
            self.last_refused = False
            return response, "done"
        self.last_refused = True
        self.sticky_error = True
        return response, "refused"

    def carry_out(self, address, data):
        table = list(self.table)
        pair_count = self.pair_count
        queued = self.queued
        clear_error = False

        for offset, value in enumerate(data):
            register = address + offset
            if register <= PAIR_COUNT and queued is not None:
                return False
            if register < TABLE_ENTRIES:
                table[register] = value
            elif register == PAIR_COUNT:
                pair_count = value
            elif register == COMMAND and value & 1:
                if queued is not None or pair_count == 0:
                    return False
                queued = (list(table), pair_count)
            elif register == CLEAR_ERROR and value & 1:
                clear_error = True

        self.table = table
        self.pair_count = pair_count
        self.queued = queued
        if clear_error:
            self.sticky_error = False
        return True


# stream layouts

def unpack_matrix(beats):
    matrix = np.zeros((SIZE, SIZE), dtype=np.int64)
    for index, beat in enumerate(beats):
        position = index // 8
        group = index % 8
        for slot in range(8):
            matrix[position, 8 * group + slot] = (beat >> (16 * slot)) & 0xFFFF
    return matrix


def pack_matrix(matrix):
    beats = []
    for index in range(MATRIX_BEATS):
        position = index // 8
        group = index % 8
        beat = 0
        for slot in range(8):
            beat |= int(matrix[position][8 * group + slot]) << (16 * slot)
        beats.append(beat)
    return beats


def unpack_state(beats):
    state = np.zeros((SIZE, SIZE), dtype=np.int64)
    for index, beat in enumerate(beats):
        row = index // 16
        segment = index % 16
        for slot in range(4):
            state[row, 4 * segment + slot] = (beat >> (32 * slot)) & 0xFFFFFFFF
    return state


def pack_state(state):
    beats = []
    for index in range(STATE_BEATS):
        row = index // 16
        segment = index % 16
        beat = 0
        for slot in range(4):
            beat |= int(state[row][4 * segment + slot]) << (32 * slot)
        beats.append(beat)
    return beats


# field arrays

def bf16_fields(matrix):
    sign = (matrix >> 15) & 1
    exponent = (matrix >> 7) & 0xFF
    significand = 0x80 | (matrix & 0x7F)
    return sign, exponent, significand


def fp32_fields(state):
    sign = (state >> 31) & 1
    exponent = (state >> 23) & 0xFF
    significand = 0x800000 | (state & 0x7FFFFF)
    return sign, exponent, significand


def matrix_group_exponents(matrix):
    exponent = (matrix >> 7) & 0xFF
    return exponent.reshape(SIZE, 8, 8).max(axis=(0, 2))


def state_block_exponents(state):
    exponent = (state >> 23) & 0xFF
    return exponent.reshape(8, 8, 4, 16).max(axis=(1, 3))


def pass_exponents(row_matrix, column_matrix, decay, preload_state):
    row_groups = matrix_group_exponents(row_matrix)
    column_groups = matrix_group_exponents(column_matrix).reshape(4, 2).max(axis=1)
    decay_exponent = (decay >> 7) & 0xFF
    if preload_state is None:
        preload_blocks = np.zeros((8, 4), dtype=np.int64)
    else:
        preload_blocks = state_block_exponents(preload_state)

    sums = np.zeros((8, 4), dtype=np.int64)
    for row_block in range(8):
        for column_block in range(4):
            sums[row_block, column_block] = exponent_sum(
                int(row_groups[row_block]),
                int(column_groups[column_block]),
                int(decay_exponent),
                int(preload_blocks[row_block, column_block]),
            )
    return sums


@dataclass
class Statistics:
    positive_saturations: int = 0
    negative_saturations: int = 0
    infinite_results: int = 0
    flushed_results: int = 0
    infinite_preloads: int = 0
    nonzero_results: int = 0


# phases

def run_phase(row_matrix, column_matrix, decay, preload_state, statistics=None):
    """One phase of 32 passes, vectorized over the 64x64 lanes of the state."""
    if statistics is None:
        statistics = Statistics()

    sums = pass_exponents(row_matrix, column_matrix, decay, preload_state)
    lane_sums = np.repeat(np.repeat(sums, 8, axis=0), 16, axis=1)

    preload = np.zeros((SIZE, SIZE), dtype=np.int64)
    decay_exponent = (decay >> 7) & 0xFF
    if preload_state is not None and decay_exponent != 0:
        state_sign, state_exponent, state_significand = fp32_fields(preload_state)
        nonzero = state_exponent != 0
        shift = lane_sums - decay_exponent - state_exponent
        if np.any(shift[nonzero] < 0):
            raise ValueError("pass exponent below a preload exponent")
        product = (0x80 | (decay & 0x7F)) * state_significand
        magnitude = (product << 1) >> np.clip(shift, 0, 63)
        negative = state_sign != ((decay >> 15) & 1)
        preload = np.where(negative, -magnitude, magnitude)
        preload = np.where(nonzero, preload, 0)
        statistics.infinite_preloads += int(np.count_nonzero(state_exponent == 0xFF))

    row_sign, row_exponent, row_significand = bf16_fields(row_matrix)
    column_sign, column_exponent, column_significand = bf16_fields(column_matrix)

    accumulator = preload
    for position in range(SIZE):
        product = np.outer(row_significand[position], column_significand[position])
        shift = lane_sums - row_exponent[position][:, None] - column_exponent[position][None, :]
        nonzero = (row_exponent[position][:, None] != 0) & (column_exponent[position][None, :] != 0)
        if np.any(shift[nonzero] < 0):
            raise ValueError("pass exponent below an operand exponent")

        magnitude = (product << 17) >> np.clip(shift, 0, 63)
        negative = row_sign[position][:, None] != column_sign[position][None, :]
        term = np.where(negative, -magnitude, magnitude)
        term = np.where(nonzero, term, 0)

        total = accumulator + term
        statistics.positive_saturations += int(np.count_nonzero(total > ACCUMULATOR_MAX))
        statistics.negative_saturations += int(np.count_nonzero(total < ACCUMULATOR_MIN))
        accumulator = np.clip(total, ACCUMULATOR_MIN, ACCUMULATOR_MAX)

    result = np.zeros((SIZE, SIZE), dtype=np.int64)
    for row in range(SIZE):
        for column in range(SIZE):
            value = int(accumulator[row, column])
            converted = normalize(value, int(lane_sums[row, column]))
            result[row, column] = converted
            if value != 0:
                statistics.nonzero_results += 1
                if converted == 0:
                    statistics.flushed_results += 1
                elif (converted >> 23) & 0xFF == 0xFF:
                    statistics.infinite_results += 1
    return result


def run_phase_scalar(row_matrix, column_matrix, decay, preload_state):
    """The same phase with the scalar arithmetic functions, pass by pass."""
    sums = pass_exponents(row_matrix, column_matrix, decay, preload_state)
    result = np.zeros((SIZE, SIZE), dtype=np.int64)

    for index in range(32):
        row_block = index // 4
        column_block = index % 4
        pass_sum = int(sums[row_block, column_block])
        for tile in range(8):
            row = 8 * row_block + tile
            for lane in range(16):
                column = 16 * column_block + lane
                if preload_state is None:
                    preload = 0
                else:
                    preload = preload_convert(decay, int(preload_state[row, column]), pass_sum)
                accumulator = preload
                for position in range(SIZE):
                    term = lane_term(
                        int(row_matrix[position, row]),
                        int(column_matrix[position, column]),
                        pass_sum,
                    )
                    accumulator = accumulate(accumulator, term)
                result[row, column] = normalize(accumulator, pass_sum)
    return result


# staging

def decay_weights(table):
    query = list(table)
    key = [table[62 - position] for position in range(63)] + [BF16_ONE]
    return query, key


def stage_matrix(matrix, weights=None):
    staged = np.zeros((SIZE, SIZE), dtype=np.int64)
    for position in range(SIZE):
        for dimension in range(SIZE):
            value = clamp_bf16(int(matrix[position, dimension]))
            if weights is not None:
                value = bf16_scale(value, weights[position])
            staged[position, dimension] = value
    return staged


def stage_state(state):
    staged = np.zeros((SIZE, SIZE), dtype=np.int64)
    for row in range(SIZE):
        for column in range(SIZE):
            staged[row, column] = clamp_fp32(int(state[row, column]))
    return staged


@dataclass
class Pair:
    key: np.ndarray
    value: np.ndarray
    checkpoint: np.ndarray
    query_odd: np.ndarray
    output_gradient_odd: np.ndarray
    query_even: np.ndarray
    output_gradient_even: np.ndarray


def split_pair(beats):
    items = []
    offset = 0
    for size in (MATRIX_BEATS, MATRIX_BEATS, STATE_BEATS,
                 MATRIX_BEATS, MATRIX_BEATS, MATRIX_BEATS, MATRIX_BEATS):
        items.append(beats[offset:offset + size])
        offset += size
    return Pair(
        key=unpack_matrix(items[0]),
        value=unpack_matrix(items[1]),
        checkpoint=unpack_state(items[2]),
        query_odd=unpack_matrix(items[3]),
        output_gradient_odd=unpack_matrix(items[4]),
        query_even=unpack_matrix(items[5]),
        output_gradient_even=unpack_matrix(items[6]),
    )


def run_head(table, pairs, statistics=None, scalar=False):
    """East states of one head, in stream order, for the pairs m = M-1 down to 0."""
    if statistics is None:
        statistics = Statistics()
    phase = run_phase_scalar if scalar else run_phase

    def run(row_matrix, column_matrix, decay, preload_state):
        if scalar:
            return phase(row_matrix, column_matrix, decay, preload_state)
        return phase(row_matrix, column_matrix, decay, preload_state, statistics)

    table = [clamp_bf16(entry) for entry in table]
    decay = table[63]
    query_weights, key_weights = decay_weights(table)

    states = []
    gradient = None
    for pair in pairs:
        key = stage_matrix(pair.key, key_weights)
        value = stage_matrix(pair.value)
        checkpoint = stage_state(pair.checkpoint)
        query_odd = stage_matrix(pair.query_odd, query_weights)
        output_gradient_odd = stage_matrix(pair.output_gradient_odd)
        query_even = stage_matrix(pair.query_even, query_weights)
        output_gradient_even = stage_matrix(pair.output_gradient_even)

        state_odd = run(key, value, decay, checkpoint)
        gradient_odd = run(query_odd, output_gradient_odd, decay, gradient)
        gradient_even = run(query_even, output_gradient_even, decay, gradient_odd)

        if gradient is None:
            states.append(np.zeros((SIZE, SIZE), dtype=np.int64))
        else:
            states.append(gradient)
        states.extend([state_odd, gradient_odd, checkpoint])
        gradient = gradient_even

    states.append(gradient)
    return states


# block

@dataclass
class Job:
    table: list
    pair_count: int
    first_beat: int


@dataclass
class BlockResult:
    east: list = field(default_factory=list)
    responses: list = field(default_factory=list)
    outcomes: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    statistics: Statistics = field(default_factory=Statistics)


def run_block(packets, west, release=None, scalar=False):
    """Model the block over a whole run.

    Packet k takes effect once release[k] west beats have been accepted and
    before the next beat, in packet order. Without release points every
    packet takes effect before the first beat. The first beat of a head takes
    the queued start.
    """
    if release is None:
        release = [0] * len(packets)
    if len(release) != len(packets):
        raise ValueError("one release point is needed per packet")

    registers = Registers()
    result = BlockResult()
    next_packet = 0
    position = 0

    def send_until(count):
        nonlocal next_packet
        while next_packet < len(packets) and release[next_packet] <= count:
            response, outcome = registers.request(packets[next_packet])
            result.responses.append(response)
            result.outcomes.append(outcome)
            next_packet += 1

    while True:
        send_until(position)
        if position == len(west):
            break
        if registers.queued is None:
            raise ValueError("west beat %d starts a head with no start queued" % position)

        table, pair_count = registers.queued
        registers.queued = None
        job = Job(table, pair_count, position)
        result.jobs.append(job)

        end = position + pair_count * PAIR_BEATS
        if end > len(west):
            raise ValueError("west stream ends inside the head starting at beat %d" % position)

        pairs = []
        for pair in range(pair_count):
            start = position + pair * PAIR_BEATS
            pairs.append(split_pair(west[start:start + PAIR_BEATS]))

        # packets released inside the head see the job taken
        send_until(end - 1)

        for state in run_head(table, pairs, result.statistics, scalar):
            result.east.extend(pack_state(state))
        position = end

    if next_packet < len(packets):
        raise ValueError("packet %d is released after the last west beat" % next_packet)
    return result
