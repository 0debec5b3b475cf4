#!/usr/bin/env python3
# Mbira-RUA bank policy model

import argparse
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, fields, replace
from multiprocessing import Pool

HEADER = 0
UPDATE = 1
TRAILER = 2


@dataclass(frozen=True)
class Parameters:
    # sizes
    bins: int = 32
    banks: int = 8
    ring_slots: int = 64
    fabric_ports: int = 4
    packet_updates: int = 8
    window_depth: int = 8
    write_rounds: int = 2
    request_stage: int = 0
    pick_stage: int = 0
    tx_credits: int = 12
    receive_buffer: int = 80

    # top latencies in core_clk cycles
    refill_latency: int = 4
    rxq_latency: int = 2
    tx_credit_loop: int = 11
    grant_to_lane: int = 6
    peer_freed_latency: int = 2

    # link latencies
    channel_delay: int = 20
    receive_front_latency: int = 5
    crc_latency: int = 1

    # transmit gaps and timers
    packet_gap: int = 2
    long_gap: int = 4
    long_gap_period: int = 512
    idle_period: int = 512
    idle_limit: int = 1024
    status_period: int = 256
    timeout: int = 1024

    # destinations, with GROUP and ENDPOINT_BITS at their reset values
    group: int = 0
    endpoint_bits: int = 4

    # run
    cycles: int = 50000
    warmup: int = 5000
    seed: int = 1
    progress: int = 10000


def bin_of(parameters, destination):
    """Return the bin of a 20-bit destination."""
    group = destination >> parameters.endpoint_bits
    endpoint = destination & ((1 << parameters.endpoint_bits) - 1)
    half = parameters.bins // 2
    if group == parameters.group:
        return half + endpoint % half
    return group % half


class DelayLine:

    def __init__(self):
        self.items = deque()

    def push(self, due, item):
        self.items.append((due, item))

    def pop_due(self, cycle):
        items = self.items
        while items and items[0][0] <= cycle:
            yield items.popleft()[1]


class Receiver:

    def __init__(self, parameters):
        self.size = parameters.receive_buffer
        self.crc_latency = parameters.crc_latency
        self.in_use = 0
        self.peak = 0
        self.packet = []
        self.committed = deque()
        self.freed = parameters.receive_buffer
        self.received = 0
        self.peer_freed = 0
        self.commits = DelayLine()
        self.overruns = 0

    def accept(self, word, cycle):
        kind = word[0]

        # drop any partial packet at a header
        if kind == HEADER:
            self.in_use -= len(self.packet)
            self.packet = []
        elif kind == UPDATE:
            self.packet.append(word[1])
            self.in_use += 1
            if self.in_use > self.size:
                self.overruns += 1
            self.peak = max(self.peak, self.in_use)
        else:
            self.commits.push(cycle + self.crc_latency, (self.packet, word[1], word[2]))
            self.packet = []

    def commit(self, cycle):
        for updates, sent, peer_freed in self.commits.pop_due(cycle):
            self.committed.extend(updates)
            self.received += len(updates)

            # credit the updates the peer sent and this end never committed
            self.freed += sent - self.received
            self.received = sent
            self.peer_freed = peer_freed
            yield peer_freed

    def release(self):
        update = self.committed.popleft()
        self.in_use -= 1
        self.freed += 1
        return update


class Transmitter:

    def __init__(self, parameters):
        self.parameters = parameters
        self.buffer = deque()
        self.left = 0
        self.trailer_due = False
        self.sent = 0
        self.since_idle = 0
        self.last_packet = 0
        self.last_freed = None
        self.underruns = 0
        self.peak = 0
        self.longest_busy = 0

    def occupancy(self, cycle):
        count = 0
        for entry in self.buffer:
            if entry[0] > cycle:
                break
            count += 1
        self.peak = max(self.peak, count)
        return count

    def word(self, cycle, freed):
        """Return the lane word of this cycle and whether it freed a buffer entry."""
        buffer = self.buffer
        word = None
        freed_entry = False

        # send the next update of a packet, one cycle after it arrived
        if self.left:
            if buffer and buffer[0][0] < cycle:
                update = buffer.popleft()[2]
                self.left -= 1
                self.sent += 1
                self.trailer_due = self.left == 0
                word = (UPDATE, update)
                freed_entry = True
            else:
                self.underruns += 1
        elif self.trailer_due:
            self.trailer_due = False
            self.last_freed = freed
            word = (TRAILER, self.sent, freed)
        elif buffer and buffer[0][0] <= cycle:
            self.left = buffer[0][1]
            self.last_packet = cycle
            word = (HEADER, self.left)
        elif self.since_idle >= self.parameters.idle_period:
            word = None
        elif freed != self.last_freed or cycle - self.last_packet >= self.parameters.status_period:
            self.trailer_due = True
            self.last_packet = cycle
            word = (HEADER, 0)

        if word is None:
            self.since_idle = 0
        else:
            self.since_idle += 1
            self.longest_busy = max(self.longest_busy, self.since_idle)
        return word, freed_entry


class GapRule:
    """Spacing of packets on txq: two idle cycles, and four once in every period."""

    def __init__(self, parameters):
        self.gap = parameters.packet_gap
        self.long_gap = parameters.long_gap
        self.period = parameters.long_gap_period
        self.reach = parameters.packet_updates + parameters.packet_gap + parameters.long_gap
        self.last_grant = -parameters.long_gap
        self.last_long_gap = 0

    def picked(self, cycle):
        if cycle - self.last_grant >= self.long_gap:
            self.last_long_gap = self.last_grant

    def last_read(self, cycle):
        """Return the first cycle in which the next pick may be made."""
        self.last_grant = cycle
        if cycle + self.reach >= self.last_long_gap + self.period:
            return cycle + self.long_gap
        return cycle + self.gap


class Link:
    """One fabric port with its peer: the peer sends full packets as fast as its credits allow."""

    def __init__(self, parameters, port, rng):
        self.parameters = parameters
        self.port = port
        self.rng = rng
        self.receiver = Receiver(parameters)
        self.transmitter = Transmitter(parameters)
        self.peer_receiver = Receiver(parameters)
        self.peer_transmitter = Transmitter(parameters)
        self.to_peer = DelayLine()
        self.from_peer = DelayLine()
        self.peer_view = DelayLine()
        self.peer_credit_view = 0
        self.peer_picked = 0
        self.peer_next_pick = 0
        self.peer_gaps = GapRule(parameters)
        self.peer_seq = 0
        self.words_sent = 0

    def receive(self, cycle):
        for word in self.from_peer.pop_due(cycle):
            self.receiver.accept(word, cycle)
        for word in self.to_peer.pop_due(cycle):
            self.peer_receiver.accept(word, cycle)

        # pass our freed count to the peer scheduler
        latency = self.parameters.peer_freed_latency
        for freed in self.peer_receiver.commit(cycle):
            self.peer_view.push(cycle + latency, freed)
        for freed in self.peer_view.pop_due(cycle):
            self.peer_credit_view = freed

    def transmit(self, cycle):
        parameters = self.parameters
        delay = parameters.channel_delay + parameters.receive_front_latency

        # send one word each way
        word, freed_entry = self.transmitter.word(cycle, self.receiver.freed)
        if word is not None:
            self.to_peer.push(cycle + delay, word)
            self.words_sent += 1
        peer_word, _ = self.peer_transmitter.word(cycle, self.peer_receiver.freed)
        if peer_word is not None:
            self.from_peer.push(cycle + delay, peer_word)

        # drain the peer receive buffer, one update a cycle
        if self.peer_receiver.committed:
            self.peer_receiver.release()

        # pick a full packet in the peer
        updates = parameters.packet_updates
        if cycle >= self.peer_next_pick and self.peer_credit_view - self.peer_picked >= updates:
            self.peer_gaps.picked(cycle)
            self.peer_picked += updates
            for index in range(updates):
                bin_number = bin_of(parameters, self.rng.getrandbits(20))
                self.peer_seq += 1
                arrival = cycle + parameters.grant_to_lane + index
                count = updates if index == 0 else 0
                self.peer_transmitter.buffer.append((arrival, count, (bin_number, self.port, self.peer_seq)))
            self.peer_next_pick = self.peer_gaps.last_read(cycle + updates)
        return freed_entry


class Stream:
    __slots__ = ("bin", "first", "slot", "size", "left", "started", "picked")

    def __init__(self, bin_number, slot, size, picked):
        self.bin = bin_number
        self.first = slot
        self.slot = slot
        self.size = size
        self.left = size
        self.started = False
        self.picked = picked


class Top:

    def __init__(self, parameters, links):
        self.parameters = parameters
        self.links = links
        ports = parameters.fabric_ports
        bins = parameters.bins
        banks = parameters.banks

        # bin state
        self.count = [0] * bins
        self.tail = [0] * bins
        self.head = [0] * bins
        self.read = [0] * bins
        self.ticks = [0] * bins
        self.ring = [[None] * parameters.ring_slots for _ in range(bins)]
        self.last_seq = {}
        self.bins_of_port = [[b for b in range(bins) if b % ports == port] for port in range(ports)]

        # write windows and partition credits
        self.windows = [[] for _ in range(ports)]
        self.window_arrivals = [DelayLine() for _ in range(ports)]
        self.window_credits = [parameters.window_depth] * ports
        self.window_credit_returns = [DelayLine() for _ in range(ports)]
        self.write_pointer = [ports - 1] * banks
        self.pending_requests = None
        self.last_written_bins = set()

        # schedulers and read streams
        self.streams = [None] * ports
        self.choices = [None] * ports
        self.next_pick = [0] * ports
        self.gaps = [GapRule(parameters) for _ in range(ports)]
        self.round_robin = [0] * ports
        self.picked = [0] * ports
        self.peer_freed = [0] * ports
        self.peer_freed_line = [DelayLine() for _ in range(ports)]
        self.tx_credits = [parameters.tx_credits] * ports
        self.tx_credit_returns = [DelayLine() for _ in range(ports)]
        self.start_pointer = ports - 1

        # results
        self.writes = 0
        self.reads = 0
        self.occupancy = [0] * (parameters.window_depth + 1)
        self.offered = [0] * (parameters.window_depth + 1)
        self.blocked = {"stream": 0, "peer credit": 0, "no bin": 0}
        self.stalls = 0
        self.errors = []

    def error(self, cycle, text):
        if len(self.errors) < 20:
            self.errors.append(f"cycle {cycle}: {text}")

    def eligible(self, bin_number):
        count = self.count[bin_number]
        return count >= self.parameters.packet_updates or (count > 0 and self.ticks[bin_number] >= 4)

    def deliver(self, cycle):
        latency = self.parameters.peer_freed_latency
        for port, link in enumerate(self.links):
            for freed in link.receiver.commit(cycle):
                self.peer_freed_line[port].push(cycle + latency, freed)
            for freed in self.peer_freed_line[port].pop_due(cycle):
                self.peer_freed[port] = freed
            for entry in self.window_arrivals[port].pop_due(cycle):
                self.windows[port].append(entry)
            for _ in self.window_credit_returns[port].pop_due(cycle):
                self.window_credits[port] += 1
            for _ in self.tx_credit_returns[port].pop_due(cycle):
                self.tx_credits[port] += 1

    def tick(self, cycle):
        if cycle % max(1, self.parameters.timeout // 4) == 0:
            for b in range(self.parameters.bins):
                if self.count[b] and self.ticks[b] < 4:
                    self.ticks[b] += 1

    def grant_reads(self, cycle, measure):
        parameters = self.parameters
        banks = parameters.banks
        ports = parameters.fabric_ports
        read_banks = set()
        granted = []

        # grant running streams
        for port, stream in enumerate(self.streams):
            if stream is None or not stream.started:
                continue
            bank = (stream.bin + stream.slot) % banks
            if bank in read_banks:
                self.error(cycle, f"running streams meet on bank {bank}")
            if self.tx_credits[port] == 0:
                self.stalls += 1
                self.error(cycle, f"port {port} stream waits for a TX credit")
                continue
            read_banks.add(bank)
            granted.append(port)

        # start waiting streams on banks left free, lowest port after the last one started
        waiting = {}
        for port, stream in enumerate(self.streams):
            if stream is None or stream.started or stream.picked + parameters.pick_stage >= cycle:
                continue
            bank = (stream.bin + stream.slot) % banks
            if bank not in read_banks:
                waiting.setdefault(bank, []).append(port)
        for bank, candidates in waiting.items():
            port = min(candidates, key=lambda p: (p - self.start_pointer - 1) % ports)
            if self.tx_credits[port] == 0:
                self.stalls += 1
                self.error(cycle, f"port {port} stream starts without a TX credit")
                continue
            self.start_pointer = port
            self.streams[port].started = True
            read_banks.add(bank)
            granted.append(port)

        # read the granted slots and take TX credits
        freed_slots = []
        for port in granted:
            stream = self.streams[port]
            b = stream.bin
            slot = stream.slot % parameters.ring_slots
            update = self.ring[b][slot]
            if update is None:
                self.error(cycle, f"bin {b} slot {slot} read before it was written")
            else:
                key = (b, update[1])
                if self.last_seq.get(key, 0) >= update[2]:
                    self.error(cycle, f"bin {b} sends port {update[1]} updates out of order")
                self.last_seq[key] = update[2]
            self.ring[b][slot] = None
            freed_slots.append(b)
            self.tx_credits[port] -= 1
            if self.tx_credits[port] < 0:
                self.error(cycle, f"port {port} TX credits below zero")
            count = stream.size if stream.slot == stream.first else 0
            arrival = cycle + parameters.grant_to_lane - 1
            self.links[port].transmitter.buffer.append((arrival, count, update))
            stream.slot += 1
            stream.left -= 1
            if measure:
                self.reads += 1
            if stream.left == 0:
                self.streams[port] = None
                self.next_pick[port] = self.gaps[port].last_read(cycle) - self.run_ahead()
        return read_banks, freed_slots

    def run_ahead(self):
        """Cycles by which a choice runs ahead of the one-cycle pick."""
        return 2 * self.parameters.pick_stage

    def take(self, port, b, cycle):
        """Take a packet from bin b, with its peer credits and the bin's count."""
        updates = self.parameters.packet_updates
        size = min(self.count[b], updates)
        self.streams[port] = Stream(b, self.head[b], size, cycle)
        self.head[b] += size
        self.count[b] -= size
        self.ticks[b] = 0
        self.picked[port] += size

    def pick(self, cycle, measure):
        parameters = self.parameters
        updates = parameters.packet_updates

        # with a pick stage, take the bins chosen in the last cycle on the counts of this one
        for port, choice in enumerate(self.choices):
            if choice is not None:
                self.take(port, choice, cycle)
                self.choices[port] = None

        for port in range(parameters.fabric_ports):
            reason = None
            if self.streams[port] is not None or cycle < self.next_pick[port]:
                reason = "stream"
            elif self.peer_freed[port] - self.picked[port] < updates:
                reason = "peer credit"
            else:
                # find the next eligible bin after the last one served
                bins = self.bins_of_port[port]
                chosen = None
                for offset in range(len(bins)):
                    index = (self.round_robin[port] + offset) % len(bins)
                    if self.eligible(bins[index]):
                        chosen = index
                        break
                if chosen is None:
                    reason = "no bin"
            if reason is not None:
                if measure:
                    self.blocked[reason] += 1
                continue

            self.round_robin[port] = (chosen + 1) % len(bins)
            self.gaps[port].picked(cycle + self.run_ahead())
            if parameters.pick_stage:
                self.choices[port] = bins[chosen]
            else:
                self.take(port, bins[chosen], cycle)

    def grant_writes(self, cycle, read_banks, measure):
        parameters = self.parameters
        banks = parameters.banks
        ports = parameters.fabric_ports
        ring_slots = parameters.ring_slots
        tail = self.tail
        read = self.read

        # collect each window's oldest candidate for every bank
        requests = []
        staged = []
        for window in self.windows:
            seen = set()
            candidates = {}
            for index, entry in enumerate(window):
                b = entry[0]
                if b in seen:
                    continue
                seen.add(b)
                if tail[b] - read[b] >= ring_slots:
                    continue
                bank = (b + tail[b]) % banks
                if bank in candidates:
                    continue
                candidates[bank] = index
            staged.append({bank: window[index] for bank, index in candidates.items()})
            requests.append({bank: index for bank, index in candidates.items() if bank not in read_banks})
            if measure:
                self.occupancy[len(window)] += 1
                self.offered[len(candidates)] += 1

        # with a request stage, use last cycle's requests, less those that a write has made stale
        if parameters.request_stage:
            previous = self.pending_requests or [{} for _ in self.windows]
            self.pending_requests = staged
            requests = []
            for port, window in enumerate(self.windows):
                positions = {id(entry): index for index, entry in enumerate(window)}
                current = {}
                for bank, entry in previous[port].items():
                    if id(entry) in positions and entry[0] not in self.last_written_bins and bank not in read_banks:
                        current[bank] = positions[id(entry)]
                requests.append(current)

        # grant each bank to one window, and let each window accept its oldest grant
        accepted = {}
        for round_number in range(parameters.write_rounds):
            grants = [[] for _ in range(ports)]
            taken = set(accepted.values())
            for bank in range(banks):
                if bank in taken:
                    continue
                pointer = self.write_pointer[bank]
                for step in range(1, ports + 1):
                    port = (pointer + step) % ports
                    if port not in accepted and bank in requests[port]:
                        grants[port].append(bank)
                        break
            for port, banks_granted in enumerate(grants):
                if banks_granted:
                    bank = min(banks_granted, key=lambda k: requests[port][k])
                    accepted[port] = bank

                    # move the bank pointer only on a first-round accept
                    if round_number == 0:
                        self.write_pointer[bank] = port

        # free the written entries and return their credits
        self.last_written_bins = {self.windows[port][requests[port][bank]][0] for port, bank in accepted.items()}
        written = []
        latency = parameters.refill_latency - parameters.rxq_latency
        for port, bank in accepted.items():
            written.append(self.windows[port].pop(requests[port][bank]))
            self.window_credit_returns[port].push(cycle + latency, None)
        return written

    def commit_writes(self, cycle, written, freed_slots, measure):
        ring_slots = self.parameters.ring_slots
        for b in freed_slots:
            self.read[b] += 1
        for entry in written:
            b = entry[0]
            slot = self.tail[b] % ring_slots
            if self.ring[b][slot] is not None:
                self.error(cycle, f"bin {b} slot {slot} overwritten before it was read")
            self.ring[b][slot] = entry
            self.tail[b] += 1
            if self.count[b] == 0:
                self.ticks[b] = 0
            self.count[b] += 1
            if measure:
                self.writes += 1

    def refill(self, cycle):
        latency = self.parameters.rxq_latency
        for port, link in enumerate(self.links):
            if self.window_credits[port] and link.receiver.committed:
                self.window_credits[port] -= 1
                self.window_arrivals[port].push(cycle + latency, link.receiver.release())

    def return_tx_credit(self, port, cycle):
        parameters = self.parameters
        latency = parameters.tx_credit_loop - parameters.grant_to_lane
        self.tx_credit_returns[port].push(cycle + latency, None)


def simulate(parameters, report=None):
    rng = random.Random(parameters.seed)
    links = [Link(parameters, port, rng) for port in range(parameters.fabric_ports)]
    top = Top(parameters, links)
    tx_peak = 0
    started = time.time()

    for cycle in range(parameters.cycles):
        measure = cycle >= parameters.warmup

        # deliver words, commits and credits due this cycle
        for link in links:
            link.receive(cycle)
        top.deliver(cycle)
        top.tick(cycle)

        # reads first, then picks and writes on the state at the start of the cycle
        read_banks, freed_slots = top.grant_reads(cycle, measure)
        top.pick(cycle, measure)
        written = top.grant_writes(cycle, read_banks, measure)
        top.commit_writes(cycle, written, freed_slots, measure)

        # move updates from the receive buffers into the windows
        top.refill(cycle)

        # run both transmitters of every link
        for port, link in enumerate(links):
            if link.transmit(cycle):
                top.return_tx_credit(port, cycle)
            tx_peak = max(tx_peak, link.transmitter.occupancy(cycle))

        if report and parameters.progress and (cycle + 1) % parameters.progress == 0:
            report(f"  cycle {cycle + 1:>7}  {time.time() - started:5.1f} s")

    measured = parameters.cycles - parameters.warmup
    errors = list(top.errors)
    for port, link in enumerate(links):
        for name, receiver in (("receive buffer", link.receiver), ("peer receive buffer", link.peer_receiver)):
            if receiver.overruns or receiver.peak > parameters.receive_buffer:
                errors.append(f"port {port} {name} overran (peak {receiver.peak})")
        for name, transmitter in (("transmitter", link.transmitter), ("peer transmitter", link.peer_transmitter)):
            if transmitter.longest_busy > parameters.idle_limit:
                errors.append(f"port {port} {name} sent {transmitter.longest_busy} words without an idle word")
        if link.transmitter.underruns:
            errors.append(f"port {port} transmitter ran out of updates inside a packet {link.transmitter.underruns} times")
    if tx_peak > parameters.tx_credits:
        errors.append(f"TX buffer held {tx_peak} updates")
    return {
        "parameters": parameters,
        "rx": top.writes / measured,
        "tx": top.reads / measured,
        "occupancy": top.occupancy,
        "offered": top.offered,
        "blocked": top.blocked,
        "tx_peak": tx_peak,
        "receive_peak": max(link.receiver.peak for link in links),
        "peer_receive_peak": max(link.peer_receiver.peak for link in links),
        "errors": errors,
        "seconds": time.time() - started,
    }


def histogram(counts):
    total = sum(counts) or 1
    return "  ".join(f"{entries}:{100.0 * count / total:4.1f}%" for entries, count in enumerate(counts))


def print_result(result):
    parameters = result["parameters"]
    print(f"window depth {parameters.window_depth}, refill latency {parameters.refill_latency}, "
          f"TX credit loop {parameters.tx_credit_loop}, seed {parameters.seed}")
    print(f"  rx_updates_per_cycle {result['rx']:.3f}")
    print(f"  tx_updates_per_cycle {result['tx']:.3f}")
    print(f"  window occupancy     {histogram(result['occupancy'])}")
    print(f"  banks offered        {histogram(result['offered'])}")
    print(f"  peak TX buffer {result['tx_peak']}, peak receive buffer {result['receive_peak']}, "
          f"peak peer receive buffer {result['peer_receive_peak']}")
    print(f"  picks held by: " + ", ".join(f"{name} {count}" for name, count in result["blocked"].items()))
    for text in result["errors"]:
        print(f"  ERROR {text}")


def run_case(parameters):
    return simulate(parameters)


def sweep(base, depths, refills, seeds, jobs):
    cases = [replace(base, window_depth=depth, refill_latency=refill, seed=seed)
             for depth in depths for refill in refills for seed in seeds]
    print(f"sweep of {len(cases)} runs of {base.cycles} cycles on {jobs} processes", flush=True)
    results = {}
    with Pool(jobs) as pool:
        for result in pool.imap_unordered(run_case, cases):
            parameters = result["parameters"]
            results[(parameters.window_depth, parameters.refill_latency, parameters.seed)] = result
            print(f"  depth {parameters.window_depth} refill {parameters.refill_latency} seed {parameters.seed}: "
                  f"rx {result['rx']:.3f} tx {result['tx']:.3f}"
                  f"{'  ERRORS' if result['errors'] else ''}", flush=True)

    # print the table, worst seed of each case
    print()
    print("=====  ======  ========  ========  ========  ========")
    print("Depth  Refill  RX min    RX mean   TX min    TX mean")
    print("=====  ======  ========  ========  ========  ========")
    failed = False
    for depth in depths:
        for refill in refills:
            group = [results[(depth, refill, seed)] for seed in seeds]
            rx = [result["rx"] for result in group]
            tx = [result["tx"] for result in group]
            failed |= any(result["errors"] for result in group)
            print(f"{depth:<5}  {refill:<6}  {min(rx):<8.3f}  {sum(rx) / len(rx):<8.3f}  "
                  f"{min(tx):<8.3f}  {sum(tx) / len(tx):<8.3f}")
    print("=====  ======  ========  ========  ========  ========")
    print()
    for depth in depths:
        for refill in refills:
            result = results[(depth, refill, seeds[0])]
            print(f"depth {depth} refill {refill} occupancy  {histogram(result['occupancy'])}")
    for result in results.values():
        for text in result["errors"]:
            parameters = result["parameters"]
            print(f"ERROR depth {parameters.window_depth} refill {parameters.refill_latency} "
                  f"seed {parameters.seed}: {text}")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Sustained bank policy run of Mbira-RUA.")
    for item in fields(Parameters):
        flag = "--" + item.name.replace("_", "-")
        parser.add_argument(flag, type=int, default=item.default)
    parser.add_argument("--sweep", action="store_true", help="run the window depth and refill latency table")
    parser.add_argument("--depths", default="6,8,10")
    parser.add_argument("--refills", default="3,4,5,6")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    base = Parameters(**{item.name: getattr(arguments, item.name) for item in fields(Parameters)})

    if arguments.sweep:
        ok = sweep(base,
                   [int(value) for value in arguments.depths.split(",")],
                   [int(value) for value in arguments.refills.split(",")],
                   [int(value) for value in arguments.seeds.split(",")],
                   min(4, max(1, arguments.jobs)))
        return 0 if ok else 1

    print(f"sustained run of {base.cycles} cycles, {base.warmup} of warm-up", flush=True)
    result = simulate(base, report=lambda text: print(text, flush=True))
    print_result(result)
    return 1 if result["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())
