"""Occasions of detection records and the expected detection stream."""

import os
import random
import sys

END_OF_OCCASIONS = (1 << 64) - 1

# source timing
BACK_TO_BACK = 0
GAPS = 1

# sink timing
READY_ALWAYS = 0
READY_RANDOM = 1
READY_STRETCHES = 2
READY_LATE = 3


class Occasion:
    def __init__(self, records, source=BACK_TO_BACK, sink=READY_ALWAYS, end_with_last=0, reset=0, drain=0,
                 flags=0):
        self.records = records
        self.flags = flags
        self.drain = drain
        self.source = source
        self.sink = sink
        self.end_with_last = end_with_last
        self.reset = reset

    def words(self):
        header = (len(self.records)
                  | (self.source << 16)
                  | (self.sink << 20)
                  | (self.end_with_last << 24)
                  | (self.reset << 25)
                  | (self.drain << 26)
                  | (self.flags << 27))
        return [header] + self.records

    def stream(self):
        """Beats as (last, data); a reset occasion sends none."""
        if self.reset:
            return []
        if not self.records:
            return [(1, 0)]
        return [(int(index == len(self.records) - 1), record) for index, record in enumerate(self.records)]


def records(generator, count):
    return [(1 << 63) | generator.getrandbits(59) for _ in range(count)]


def occasions(generator):
    plan = []

    # bursts with the sink always ready
    for count in (3, 1, 7):
        plan.append(Occasion(records(generator, count)))

    # long backpressure on a full queue
    plan.append(Occasion(records(generator, 20), sink=READY_STRETCHES))
    plan.append(Occasion(records(generator, 9), source=GAPS, sink=READY_STRETCHES))

    # occasions without records, also behind a full queue
    plan.append(Occasion([]))
    plan.append(Occasion([]))
    plan.append(Occasion(records(generator, 12), sink=READY_STRETCHES))
    plan.append(Occasion([], sink=READY_STRETCHES))
    plan.append(Occasion([], sink=READY_STRETCHES))

    # the next occasion's records wait while three ends are pending
    plan.append(Occasion(records(generator, 9), sink=READY_LATE, drain=1))
    plan.append(Occasion([], sink=READY_LATE))
    plan.append(Occasion([], sink=READY_LATE))
    plan.append(Occasion(records(generator, 3), sink=READY_LATE))

    # the last record and the end in one cycle
    plan.append(Occasion(records(generator, 4), end_with_last=1))
    plan.append(Occasion(records(generator, 1), end_with_last=1, sink=READY_RANDOM))

    # reset with five records queued, then with a full queue and a held record
    plan.append(Occasion(records(generator, 5), reset=1))
    plan.append(Occasion(records(generator, 2)))
    plan.append(Occasion(records(generator, 12), reset=1))
    plan.append(Occasion([]))

    # random traffic
    for _ in range(40):
        count = generator.choice((0, 0, 1, 2, 3, 5, 8, 9, 10, 15))
        plan.append(Occasion(records(generator, count),
                             source=generator.randint(0, 1),
                             sink=generator.randint(0, 2),
                             end_with_last=int(count > 0 and generator.random() < 0.2)))

    # Neighbor flags, which the testbench ORs into bits 60:59 of what leaves the queue.
    for index, occasion in enumerate(plan):
        occasion.flags = index % 4 if index < 20 else generator.randint(0, 3)
    return plan


def main():
    folder = sys.argv[1]
    plan = occasions(random.Random(5))
    beats = [beat for occasion in plan for beat in occasion.stream()]
    print(f"detect: writing {len(plan)} occasions, {len(beats)} expected records")
    with open(os.path.join(folder, "occasions.hex"), "w") as handle:
        for occasion in plan:
            for word in occasion.words():
                handle.write(f"{word:016x}\n")
        handle.write(f"{END_OF_OCCASIONS:016x}\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for last, data in beats:
            handle.write(f"{last:01x}{data:016x}\n")


if __name__ == "__main__":
    main()
