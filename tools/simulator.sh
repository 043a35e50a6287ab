# Simulator command for the project's own shell scripts: four-state simulation.
SIMULATE="poppy sim"
