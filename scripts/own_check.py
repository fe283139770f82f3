# Verdict lines and commands of the project's own checks

import os
import pathlib
import subprocess
import sys


class CheckFailed(Exception):
    def __init__(self, figure, reason):
        super().__init__(reason)
        self.figure = figure
        self.reason = reason


class Check:
    def __init__(self, name):
        self.name = name

    def progress(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, figure, reason):
        raise CheckFailed(figure, reason)

    def need_file(self, path):
        path = pathlib.Path(path)
        if not path.is_file():
            self.fail("-", f"missing {path}")
        return path

    # Run a command with its output in a log; a non-zero exit or a time-out fails the check
    def run(self, command, log, env=None, allow_failure=False, timeout=1200):
        log = pathlib.Path(log)
        log.parent.mkdir(parents=True, exist_ok=True)
        full_env = dict(os.environ)
        full_env.update(env or {})
        with open(log, "w") as output:
            try:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=full_env, timeout=timeout)
            except subprocess.TimeoutExpired:
                self.fail("-", f"{pathlib.Path(command[0]).name} timed out after {timeout} s, see {log}")
        if result.returncode != 0 and not allow_failure:
            self.fail("-", f"{pathlib.Path(command[0]).name} exited with {result.returncode}, see {log}")
        return result.returncode

    # Run the body and print exactly one verdict line
    def main(self, body):
        try:
            figure = body()
        except CheckFailed as failure:
            print(f"CHECK {self.name} FAIL {failure.figure} {failure.reason}", flush=True)
            sys.exit(1)
        except Exception as error:
            print(f"CHECK {self.name} FAIL - error: {type(error).__name__}: {error}", flush=True)
            sys.exit(1)
        print(f"CHECK {self.name} PASS {figure}", flush=True)
        sys.exit(0)


def last_line(path, prefix):
    lines = [line for line in pathlib.Path(path).read_text(errors="replace").splitlines() if line.startswith(prefix)]
    return lines[-1] if lines else None
