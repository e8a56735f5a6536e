"""One timer session of an own check, and the NAME=VALUE arguments that name its inputs."""

import subprocess


def pairs(entries, what):
    """The entries as a dictionary, or a message on the first that is not NAME=VALUE."""
    found = {}
    for entry in entries:
        if "=" not in entry:
            return None, f"{what} {entry!r} is not NAME=VALUE"
        key, value = entry.split("=", 1)
        found[key] = value
    return found, None


def session(command, environment, log, timeout, fail_prefix):
    """The session's lines and exit code, or an error: a missing timer, a time-out or its own FAIL line."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except FileNotFoundError:
        return None, None, f"timer {command[0]} not found"
    except subprocess.TimeoutExpired:
        return None, None, f"timed out after {timeout} s, see {log}"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(fail_prefix):
            return None, None, line.split(": ", 1)[-1]
    return lines, result.returncode, None
