"""Run make targets in parallel lanes, print each result and a closing count."""
import subprocess
import sys
import threading
import time

results = []
lock = threading.Lock()


def run_lane(targets):
    for target in targets:
        start = time.time()
        proc = subprocess.run(["make", "--no-print-directory", target],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        seconds = time.time() - start
        with lock:
            verdict = "pass" if proc.returncode == 0 else "FAIL"
            print(f"---- {target}: {verdict} ({seconds:.0f} s)")
            tail = proc.stdout.splitlines()
            print("\n".join(tail if proc.returncode else tail[-15:]))
            sys.stdout.flush()
            results.append((target, proc.returncode == 0))
        if proc.returncode:
            return


def main():
    # lanes are separated by ':' on the command line
    lanes = []
    current = []
    for word in sys.argv[1:]:
        if word == ":":
            lanes.append(current)
            current = []
        else:
            current.append(word)
    lanes.append(current)
    expected = sum(len(lane) for lane in lanes)

    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in lanes if lane]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    passed = sum(1 for _, ok in results if ok)
    failed = expected - passed
    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
