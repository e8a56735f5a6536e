"""A command run in a session of its own, its output and command line kept in a log."""

import os
import shlex
import signal
import subprocess
import time


def run_logged(command, log, timeout, cwd=None):
    # a session of its own, so that a time-out also ends the compilers and processes that it started
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            handle.write(f"{error}\n")
            return -1, time.time() - start
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, time.time() - start
    return status, time.time() - start
