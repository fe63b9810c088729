# ===========================================================================
# schedule.py : dispatch order prediction from estimated task lengths
# ===========================================================================

from dataclasses import dataclass

from model.engine import PE_COUNT, TASK_QUEUE_DEPTH

# Cycles from a SUBMIT to the task's dispatch, estimated
DISPATCH_DELAY = 12

# Free time of a PE that has been idle since long before
IDLE = -(1 << 40)


@dataclass
class Planned:
    ident: int
    submit: int
    busy: int
    length: int
    pe: int = -1
    dispatch: int = 0
    finish: int = 0
    certain: bool = False


class Dispatcher:
    """First-come dispatch to the lowest free PE, on estimated times.

    A prediction is certain only while no decision falls within margin
    cycles of a competing event; after the first uncertain one, none is.
    """

    def __init__(self, margin):
        self.margin = margin
        self.free = [IDLE] * PE_COUNT
        self.reliable = True
        self.last_dispatch = IDLE
        self.queue = []

    def reset_core(self, time):
        self.free = [time] * PE_COUNT

    def free_set(self, time):
        return [p for p in range(PE_COUNT) if self.free[p] <= time]

    def choose(self, time):
        """PE that a task arriving at time would take, and when."""
        free_now = self.free_set(time)
        if free_now:
            return free_now[0], time
        # PEs that free in the same cycle, as after a core reset, go lowest
        # first.
        first = min(self.free)
        return min(p for p in range(PE_COUNT) if self.free[p] == first), first

    def place(self, task):
        earliest = max(task.submit + DISPATCH_DELAY, self.last_dispatch + 1)
        pe, time = self.choose(earliest)
        stable = all(self.choose(earliest + shift)[0] == pe
                     for shift in (-self.margin, self.margin))
        if time > earliest:
            stable = stable and all(self.free[p] == time or abs(self.free[p] - time) >= self.margin
                                    for p in range(PE_COUNT))
        if not stable:
            self.reliable = False
        task.pe = pe
        task.dispatch = time
        task.finish = time + task.length
        task.certain = self.reliable
        self.free[pe] = time + task.busy
        self.last_dispatch = time
        return task

    def queued_at(self, tasks, time):
        """Tasks submitted by time and not yet dispatched."""
        return [t for t in tasks if t.submit <= time < t.dispatch]

    def check_room(self, tasks, time):
        return len(self.queued_at(tasks, time)) < TASK_QUEUE_DEPTH
