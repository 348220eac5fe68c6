#!/usr/bin/env python3
"""Cycle model of the crossbar and its buffers with every port's traffic on one VC.

The rules are those of the specification's Crossbar section. Each variant
changes one rule or one buffer size, to show which of them limits the rate.
"""

import argparse
import multiprocessing
import random

CORE_MHZ = 75.0
DATA_WORDS = {4: 57.02, 3: 42.70}      # M data words/s after the line overheads
# last word written to the RX VC buffer to its grant on an idle input, for a
# packet that ends its frame: 1 cycle to the boundary, 5 to the head, 10 in the crossbar.
HEAD_LATENCY = 16
ROOM_LATENCY = 12                      # word read by the framer to room at the crossbar


class Packet:
    __slots__ = ("output", "words", "payload", "ready", "sent")

    def __init__(self, output, words, payload):
        self.output = output
        self.words = words
        self.payload = payload
        self.ready = 0
        self.sent = False


def payload_bytes(rng, size):
    return rng.randint(64, 2044) if size == "standard" else size


def simulate(lanes, size, cycles, seed, rx_words=1024, tx_words=512, speedup=1, idle=0, lookahead=False):
    rng = random.Random(seed)
    line = DATA_WORDS[lanes] / CORE_MHZ
    warmup = cycles // 10

    queue = [[] for _ in range(3)]          # packets in each RX VC buffer, oldest first
    held = [0] * 3                          # words of the RX VC buffer in use
    arriving = [None] * 3                   # packet the partner is sending
    arrived = [0.0] * 3
    line_credit = [0.0] * 3

    fill = [0.0] * 3                        # words in each TX VC buffer
    room = [tx_words] * 3                   # the crossbar's view of that room
    returns = [[] for _ in range(3)]        # (cycle, words) of room on its way back
    incoming = [[] for _ in range(3)]       # words of a transfer still to arrive, per output

    input_busy = [0] * 3
    output_busy = [0] * 3
    turn = [0] * 3
    carried_in = [0] * 3
    carried_out = [0] * 3

    for cycle in range(cycles):
        # partners send at the line rate while the RX VC buffer has room
        for port in range(3):
            line_credit[port] = min(line_credit[port] + line, 2.0)
            while line_credit[port] >= 1.0 and held[port] < rx_words:
                if arriving[port] is None:
                    output = (port + 1 + rng.randint(0, 1)) % 3
                    payload = payload_bytes(rng, size)
                    arriving[port] = Packet(output, (payload + 3) // 4 + 1, payload)
                    arrived[port] = 0
                packet = arriving[port]
                arrived[port] += 1
                held[port] += 1
                line_credit[port] -= 1.0
                if arrived[port] == packet.words:
                    packet.ready = cycle + HEAD_LATENCY
                    queue[port].append(packet)
                    arriving[port] = None

        # framers read the TX VC buffers at the line rate, room goes back later
        for port in range(3):
            while incoming[port] and incoming[port][0][0] <= cycle:
                fill[port] += incoming[port].pop(0)[1]
            taken = min(fill[port], line)
            fill[port] -= taken
            returns[port].append((cycle + ROOM_LATENCY, taken))
            while returns[port] and returns[port][0][0] <= cycle:
                room[port] += returns[port].pop(0)[1]

        for port in range(3):
            input_busy[port] = max(0, input_busy[port] - 1)
            output_busy[port] = max(0, output_busy[port] - 1)

        # each free output grants round-robin over the free inputs
        for k in range(3):
            output = (cycle + k) % 3
            if output_busy[output]:
                continue
            for j in range(3):
                port = (turn[output] + j) % 3
                if port == output or input_busy[port]:
                    continue
                candidates = [p for p in queue[port] if not p.sent]
                if lookahead:
                    candidates = [p for i, p in enumerate(candidates)
                                  if all(q.output != p.output for q in candidates[:i])][:2]
                else:
                    candidates = candidates[:1]
                # Room comes back in fractions of a word and can settle just under 512, so
                # it is compared with an allowance or a 512-word head would wait forever.
                packet = next((p for p in candidates if p.output == output and p.ready <= cycle
                               and room[output] + 1e-6 >= p.words), None)
                if packet is None:
                    continue
                length = -(-packet.words // speedup)
                input_busy[port] = output_busy[output] = length + idle
                room[output] -= packet.words
                for step in range(length):
                    incoming[output].append((cycle + 1 + step, min(speedup, packet.words - step * speedup)))
                incoming[output].sort()
                packet.sent = True
                turn[output] = (port + 1) % 3
                if cycle >= warmup:
                    carried_in[port] += packet.payload
                    carried_out[output] += packet.payload
                while queue[port] and queue[port][0].sent:
                    held[port] -= queue[port].pop(0).words
                break

    seconds = (cycles - warmup) / (CORE_MHZ * 1e6)
    return [8 * b / seconds / 1e9 for b in carried_in + carried_out]


VARIANTS = {
    "design": {},
    "idle cycle after a transfer": {"idle": 1},
    "crossbar x2": {"speedup": 2},
    "two heads per input": {"lookahead": True},
    "TX 1,024 words": {"tx_words": 1024},
    "TX 4,096 words": {"tx_words": 4096},
    "TX 8,192 words": {"tx_words": 8192},
    "TX 4,096, two heads, x2": {"tx_words": 4096, "lookahead": True, "speedup": 2},
}

CASES = [(4, 65), (4, 1024), (4, "standard"), (3, 65), (3, 1024), (3, "standard")]


def variant_row(name, cycles, seeds):
    row = name.ljust(26)
    for lanes, size in CASES:
        rates = []
        for seed in range(1, seeds + 1):
            rates += simulate(lanes, size, cycles, seed, **VARIANTS[name])
        row += f"{min(rates):.3f} {sum(rates) / len(rates):.3f}".rjust(18)
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=150000, help="2,000 us at 75 MHz")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--variants", nargs="*", default=list(VARIANTS))
    args = parser.parse_args()

    print(f"one VC, uniform pattern, {args.cycles} cycles, seeds 1 to {args.seeds}; "
          "lowest and mean of the in and out rates of every port, Gb/s")
    print("variant".ljust(26) + "".join(f"{lanes}L {size}".rjust(18) for lanes, size in CASES))
    jobs = [(name, args.cycles, args.seeds) for name in args.variants]
    with multiprocessing.Pool(args.jobs) as pool:
        for row in pool.starmap(variant_row, jobs):
            print(row, flush=True)


if __name__ == "__main__":
    main()
