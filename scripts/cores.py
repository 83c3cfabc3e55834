#!/usr/bin/env python3
# Run a command on several job slots

import fcntl
import os
import re
import signal
import subprocess
import sys
import time


def job_pool():
    """Return the jobserver's FIFO and slot count, or None outside a parallel make."""
    flags = os.environ.get("MAKEFLAGS", "").split(" -- ")[0]
    fifo = re.search(r"--jobserver-auth=fifo:(\S+)", flags)
    slots = re.search(r"(?:^|\s)-j(\d+)", flags)
    if not fifo or not slots or not os.path.exists(fifo.group(1)):
        return None, 0
    return fifo.group(1), int(slots.group(1))


def take_first(fifo, count):
    """Wait for the slots ahead of every other job, one first job at a time.

    A waiting first job holds a lock on byte 0 of the FIFO, which keeps the others from taking slots.
    """
    fcntl.lockf(fifo, fcntl.LOCK_SH, 1, 0)
    fcntl.flock(fifo, fcntl.LOCK_EX)
    taken = b""
    while len(taken) < count:
        taken += os.read(fifo, count - len(taken))
    fcntl.flock(fifo, fcntl.LOCK_UN)
    fcntl.lockf(fifo, fcntl.LOCK_UN, 1, 0)
    return taken


def take_in_turn(path, fifo, count):
    """Take the slots in order of arrival, once no first job waits.

    A waiting job holds a lock on the byte of the FIFO at the millisecond of its arrival, and takes slots only while
    it can lock every byte below. It waits a second before it arrives, so that first jobs started beside it come
    first.
    """
    free = os.open(path, os.O_RDWR | os.O_NONBLOCK)
    time.sleep(1)
    arrival = int(time.time() * 1000)
    fcntl.lockf(fifo, fcntl.LOCK_SH, 1, arrival)
    while True:
        taken = b""
        try:
            fcntl.lockf(fifo, fcntl.LOCK_EX | fcntl.LOCK_NB, arrival, 0)
        except OSError:
            time.sleep(0.5)
            continue
        try:
            while len(taken) < count:
                taken += os.read(free, count - len(taken))
        except BlockingIOError:
            os.write(fifo, taken)
        fcntl.lockf(fifo, fcntl.LOCK_UN, arrival, 0)
        if len(taken) == count:
            fcntl.lockf(fifo, fcntl.LOCK_UN, 1, arrival)
            os.close(free)
            return taken
        time.sleep(0.5)


def hold_for_next(path):
    """Keep the others off the slots for two seconds, while make starts the next first job."""
    ready, done = os.pipe()
    if os.fork() == 0:
        os.close(ready)
        quiet = os.open(os.devnull, os.O_RDWR)
        for stream in (0, 1, 2):
            os.dup2(quiet, stream)
        fifo = os.open(path, os.O_RDWR)
        fcntl.lockf(fifo, fcntl.LOCK_SH, 1, 0)
        os.write(done, b"+")
        time.sleep(2)
        os._exit(0)
    os.close(done)
    os.read(ready, 1)
    os.close(ready)


def main():
    arguments = sys.argv[1:]
    first = arguments[:1] == ["--first"]
    arguments = arguments[1:] if first else arguments
    started = None
    if arguments[:1] == ["--started"] and len(arguments) > 1:
        started, arguments = arguments[1], arguments[2:]
    if len(arguments) < 2 or not arguments[0].isdigit():
        sys.exit("usage: cores.py [--first] [--started FILE] COUNT COMMAND [ARGUMENT ...]")
    count = int(arguments[0])
    command = arguments[1:]

    def note_start():
        if started:
            with open(started, "w") as file:
                file.write(f"{time.time():.3f}\n")

    # Run as is under a serial make, or where a first job's own slot is enough
    path, slots = job_pool()
    count = max(1, min(count, slots))
    if path is None or (first and count == 1):
        note_start()
        os.execvp(command[0], command)

    # Give back this job's own slot, then take all that the command needs at once
    # No job holds part of what it needs while another takes slots, so that two jobs can never wait on each other.
    fifo = os.open(path, os.O_RDWR)
    os.write(fifo, b"+")
    taken = take_first(fifo, count) if first else take_in_turn(path, fifo, count)

    # Run, pass on signals, then keep one slot for make to take back
    # A first job's slots stay with the first jobs for a moment, because make starts the next step of a chain only
    # after this one has ended.
    child = None

    def forward(number, frame):
        if child is not None:
            child.send_signal(number)

    signal.signal(signal.SIGINT, lambda number, frame: None)
    for number in (signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, forward)
    try:
        note_start()
        child = subprocess.Popen(command)
        status = child.wait()
    finally:
        if first:
            hold_for_next(path)
        os.write(fifo, taken[1:])
    return status if status >= 0 else 128 - status


if __name__ == "__main__":
    sys.exit(main())
