# Kloof-KVP four-lane derivative: clock tree settings
