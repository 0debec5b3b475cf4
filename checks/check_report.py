# Figure and verdict lines of the checks

import sys
import traceback


class CheckError(Exception):
    pass


class Check:
    """Progress, figure and verdict lines of one check."""

    def __init__(self, name):
        self.name = name
        self.failures = []

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def figure(self, label, value, unit, limit=None, least=None, band=None, digits=1):
        if band is not None:
            ok = band[0] <= value <= band[1]
            bound = f"{band[0]:g} to {band[1]:g} {unit}"
        elif limit is not None:
            ok = value <= limit
            bound = f"limit {limit:g} {unit}"
        elif least is not None:
            ok = value >= least
            bound = f"at least {least:g} {unit}"
        else:
            ok = True
            bound = "not judged"
        verdict = "" if limit is None and least is None and band is None else (" pass" if ok else " FAIL")
        text = f"{value}" if isinstance(value, int) else f"{value:.{digits}f}"
        print(f"FIGURE {label} {text} {unit} ({bound}){verdict}", flush=True)
        if not ok:
            self.failures.append(f"{label} {text} {unit}, {bound}")
        return ok

    def fail(self, reason):
        self.failures.append(reason)

    def finish(self):
        if self.failures:
            more = f" (and {len(self.failures) - 1} more)" if len(self.failures) > 1 else ""
            print(f"CHECK {self.name} FAIL: {self.failures[0]}{more}", flush=True)
            sys.exit(1)
        print(f"CHECK {self.name} PASS", flush=True)
        sys.exit(0)

    def run(self, main):
        """Run main(check); anything it cannot read or compute fails the check."""
        try:
            main(self)
        except SystemExit as stop:
            if stop.code:
                print(f"CHECK {self.name} FAIL: bad arguments", flush=True)
            raise
        except (CheckError, OSError, ValueError, KeyError, RuntimeError) as error:
            print(f"CHECK {self.name} FAIL: {error}", flush=True)
            sys.exit(2)
        except Exception as error:
            traceback.print_exc()
            print(f"CHECK {self.name} FAIL: {type(error).__name__} in the check itself: {error}", flush=True)
            sys.exit(2)
        self.finish()
