# Lane settings with a core too narrow for two memories side by side
set aspect 0.3
