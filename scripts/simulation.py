import os
import subprocess


class SimulationError(Exception):
    pass


# The caller gives the simulator command, which takes the top and a file list.
def simulate(simulator, top, files, work, done, timeout):
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as text:
        text.write("\n".join(path if path.startswith("-") else os.path.abspath(path) for path in files) + "\n")

    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        run = subprocess.run(simulator.split() + [top, file_list], stdout=log, stderr=subprocess.STDOUT,
                             timeout=timeout)
    with open(log_path) as log:
        output = log.read()
    if run.returncode != 0:
        raise SimulationError(f"simulator exit {run.returncode}, see {log_path}:\n" +
                              "\n".join(output.splitlines()[-10:]))
    if done not in output:
        raise SimulationError(f"the simulation did not finish, see {log_path}")
    return output
